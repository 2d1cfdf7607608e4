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
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic      sd_valid,
  output logic      sd_ready,
  input  seg_desc_t sd,
  input  logic      sd_cl_due,

  input  logic [NUM_CONV-1:0] em_valid,
  output logic [NUM_CONV-1:0] em_ready,
  input  edit_meta_t          em [NUM_CONV],

  output logic              fe_rd_valid,
  output logic [FLOW_W-1:0] fe_rd_flow,
  input  logic              fe_rd_data_valid,
  input  flow_entry_t       fe_rd_data,
  output logic              fe_wr_valid,
  output logic [FLOW_W-1:0] fe_wr_flow,
  output flow_entry_t       fe_wr_data,

  output logic fin_valid,
  input  logic fin_ready,
  output fin_t fin,
  output logic fin_oversize,
  output logic [15:0] fin_text_sum,

  output logic     pinhole_valid,
  input  logic     pinhole_ready,
  output pinhole_t pinhole,

  output logic [4:0] field_rewritten,
  output logic [4:0] field_unchanged,
  output logic                delta_overflow
);

  localparam int TURN_W = (NUM_CONV > 1) ? $clog2(NUM_CONV) : 1;
  localparam int FIN_DEPTH = 3;
  // A segment claims its pinhole entries before its finalize, so the queue must
  // hold every field of one segment, or a dense segment could never be finalized.
  localparam int PIN_DEPTH = (MAX_FIELDS_SEG > 8) ? MAX_FIELDS_SEG : 8;
  localparam int PIN_W = $clog2(PIN_DEPTH);

  // unit reset
  // The synchronized reset is registered again here, in two copies placed near
  // their loads, because one copy of the synchronizer's second stage drove both
  // units of the back across the die. The unit enters and leaves reset a cycle
  // after the others.
  (* keep *) logic summary_reset;
  (* keep *) logic finalize_reset;

  (* keep *) always_ff @(posedge clk) begin
    summary_reset <= reset;
  end

  (* keep *) always_ff @(posedge clk) begin
    finalize_reset <= reset;
  end

  // ones' complement functions
  function automatic logic [15:0] swap16(input logic [15:0] a);
    return {a[7:0], a[15:8]};
  endfunction

  function automatic logic [15:0] swap_if(input logic cond, input logic [15:0] a);
    return cond ? {a[7:0], a[15:8]} : a;
  endfunction

  // Ones' complement sums reduce with carry-save adders whose carry out of bit 15
  // wraps to bit 0, then one end-around-carry prefix adder.
  function automatic logic [31:0] ones_carry_save(input logic [15:0] a, input logic [15:0] b,
                                         input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // seven words to a carry-save pair
  function automatic logic [31:0] fixed_reduce(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                                               input logic [15:0] d, input logic [15:0] e, input logic [15:0] f,
                                               input logic [15:0] g);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    first = ones_carry_save(a, b, c);
    second = ones_carry_save(d, e, f);
    third = ones_carry_save(first[31:16], first[15:0], second[31:16]);
    fourth = ones_carry_save(third[31:16], third[15:0], second[15:0]);
    return ones_carry_save(fourth[31:16], fourth[15:0], g);
  endfunction

  // one double-dabble step on {bcd[19:0], bin[16:0]}
  function automatic logic [36:0] dabble_step(input logic [36:0] state);
    logic [36:0] s;
    s = state;
    for (int digit = 0; digit < 5; digit++) begin
      if (s[17+4*digit +: 4] >= 4'd5) begin
        s[17+4*digit +: 4] = s[17+4*digit +: 4] + 4'd3;
      end
    end
    return {s[35:0], 1'b0};
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [2:0] quarter [4];
    for (int group = 0; group < 4; group++) begin
      quarter[group] = 3'(bits[4*group]) + 3'(bits[4*group+1]) + 3'(bits[4*group+2]) + 3'(bits[4*group+3]);
    end
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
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
  } snapshot_t;

  typedef struct packed {
    snapshot_t        snapshot;
    logic [OFS_W-1:0] offset;
    logic             changed;
    logic             pinhole;
  } ring_t;

  (* keep *) logic [TURN_W-1:0] em_turn;
  edit_meta_t        summary;
  logic              summary_take;
  logic              pinhole_room;
  logic [4:0]        pinhole_write_ptr;
  logic [4:0]        pinhole_read_ptr;
  logic [4:0]        ring_taken;
  logic [4:0]        ring_done;
  logic [4:0]        ring_base;
  ring_t             ring [RING];
  snapshot_t         running;
  snapshot_t         base;

  logic                summary_room;
  logic                ring_room;
  logic                pinhole_claim;
  logic [NUM_CONV-1:0] head_plain;

  // Only a summary that claims a pinhole entry waits for store room. Ready comes
  // from registers alone, so no path runs from a converter's valid or data back
  // into the converters. A head is known not to claim an entry once it has been
  // offered for a cycle, which is all that a full store costs the other summaries.
  // The ready of each converter is a register of its own, loaded with the turn
  // and room of the next cycle, because the turn decode reached deep into both
  // converters. The summary select and the claim select have copies of the turn
  // for the same reason. Each copy has keep on its declaration and its block, so
  // that synthesis does not merge them. The claim of each head is decoded before
  // the select, and the room of the next cycle is worked out for a take and for
  // none, so the take picks it last.
  logic [TURN_W-1:0]   em_turn_next;
  (* keep *) logic [TURN_W-1:0] em_turn_data;
  (* keep *) logic [TURN_W-1:0] em_turn_claim;
  logic [TURN_W-1:0]   em_turn_after;
  logic [NUM_CONV-1:0] head_claim;
  logic                turn_claim;
  logic                ring_room_next;
  logic                pinhole_room_next;
  logic [NUM_CONV-1:0] head_plain_next;
  logic                summary_room_next;
  logic                room_taken;
  logic                room_held;
  logic [4:0]          ring_used;
  logic [4:0]          pinhole_used;

  assign summary = em[em_turn_data];
  assign summary_take = em_valid[em_turn] && summary_room;
  assign turn_claim = head_claim[em_turn_claim];
  assign pinhole_claim = summary_take && turn_claim;
  assign em_turn_after = (em_turn == TURN_W'(NUM_CONV - 1)) ? '0 : em_turn + 1'b1;

  always_comb begin
    for (int conv = 0; conv < NUM_CONV; conv++) begin
      head_claim[conv] = em[conv].changed && is_pinhole_kind(em[conv].kind);
      head_plain_next[conv] = em_valid[conv] && !em_ready[conv] && !head_claim[conv];
    end
    room_taken = (ring_used < 5'(RING - 1)) &&
                 ((turn_claim ? (pinhole_used < 5'(PIN_DEPTH - 1)) : (pinhole_used < 5'(PIN_DEPTH))) ||
                  head_plain_next[em_turn_after]);
    room_held = (ring_used < 5'(RING)) && ((pinhole_used < 5'(PIN_DEPTH)) || head_plain_next[em_turn]);
    summary_room_next = summary_take ? room_taken : room_held;
  end

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      head_plain <= '0;
      summary_room <= 1'b0;
    end else begin
      head_plain <= head_plain_next;
      summary_room <= summary_room_next;
    end
  end

  for (genvar conv = 0; conv < NUM_CONV; conv++) begin : g_em_ready
    (* keep *) always_ff @(posedge clk) begin
      if (summary_reset) begin
        em_ready[conv] <= 1'b0;
      end else if (summary_take) begin
        em_ready[conv] <= room_taken && (em_turn_after == TURN_W'(conv));
      end else begin
        em_ready[conv] <= room_held && (em_turn == TURN_W'(conv));
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (summary_reset) begin
      em_turn_data <= '0;
    end else begin
      em_turn_data <= em_turn_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (summary_reset) begin
      em_turn_claim <= '0;
    end else begin
      em_turn_claim <= em_turn_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~summary_reset) begin
      assert (summary_room == (ring_room && (pinhole_room || head_plain[em_turn])));
      assert (em_turn_data == em_turn);
      assert (em_turn_claim == em_turn);
      assert (summary_room_next == (ring_room_next && (pinhole_room_next || head_plain_next[em_turn_next])));
      for (int conv = 0; conv < NUM_CONV; conv++) begin
        assert (em_ready[conv] == (summary_room && (em_turn == TURN_W'(conv))));
      end
    end
  end

  // taken summary, summed in the next cycle
  logic             taken_valid;
  logic             taken_changed;
  logic             taken_body;
  logic             taken_pinhole;
  logic [5:0]       taken_delta;
  logic [OFS_W-1:0] taken_offset;
  logic [15:0]      taken_sum;
  logic [15:0]      taken_carry;
  logic [15:0]      term_sum;
  logic [15:0]      term_carry;
  field_kind_e        taken_kind;
  logic [31:0] taken_addr;
  logic [15:0] taken_port;
  logic [PIN_DEPTH-1:0] pinhole_fill;

  always_comb begin
    em_turn_next = em_turn;
    if (summary_take) begin
      em_turn_next = em_turn_after;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (summary_reset) begin
      taken_valid <= 1'b0;
      em_turn <= '0;
    end else begin
      taken_valid <= summary_take;
      em_turn <= em_turn_next;
    end
  end

  // The capture registers load every cycle, so the take decision reaches only valid
  // bits and pointers.
  always_ff @(posedge clk) begin
    taken_changed <= summary.changed;
    taken_body <= (summary.kind == KIND_SDP_C) || (summary.kind == KIND_SDP_M);
    taken_pinhole <= summary.changed && is_pinhole_kind(summary.kind);
    taken_delta <= summary.changed ? 6'({1'b0, summary.new_len} - {1'b0, summary.old_len}) : 6'd0;
    taken_offset <= summary.offset;
    taken_sum <= term_sum;
    taken_carry <= term_carry;
    taken_kind <= summary.kind;
    taken_addr <= summary.addr;
    taken_port <= summary.port;
  end

  // Each edit adds its own term, swapped by the parity of the shift of every earlier
  // edit. A segment's sum is then the difference of two snapshots, swapped back by
  // the parity at its first record. The four parts of a term are reduced to two as
  // the summary is taken and added to the running sum in the next cycle.
  always_comb begin
    logic        parity;
    logic        parity_after;
    logic        delta_odd;
    logic [31:0] level1;
    logic [31:0] level2;
    delta_odd = summary.changed && (summary.new_len[0] ^ summary.old_len[0]);
    parity = running.delta[0] ^ (taken_valid && taken_delta[0]);
    parity_after = parity ^ delta_odd;
    level1 = ones_carry_save(swap_if(parity, summary.prefix), swap_if(parity_after, ~summary.prefix),
                             swap_if(parity_after, ~summary.old_sum));
    level2 = ones_carry_save(level1[31:16], level1[15:0], swap_if(parity ^ summary.offset[0], summary.new_sum));
    term_sum = level2[31:16];
    term_carry = level2[15:0];
  end

  snapshot_t   running_next;
  logic [31:0] running_pair;
  logic [15:0] running_added;

  assign running_pair = ones_carry_save(running.sum, taken_sum, taken_carry);

  // The running sum and the checksum without edits add on cyclic carry trees,
  // built with the stage 1 adders below.
  logic [15:0] cyclic_a [2];
  logic [15:0] cyclic_b [2];
  logic [15:0] cyclic_sum [2];

  assign cyclic_a[0] = running_pair[31:16];
  assign cyclic_b[0] = running_pair[15:0];
  assign running_added = cyclic_sum[0];

  always_comb begin
    running_next = running;
    if (taken_valid && taken_changed) begin
      running_next.sum = running_added;
      running_next.delta = running.delta + 10'(signed'(taken_delta));
      if (taken_body) begin
        running_next.body = running.body + 10'(signed'(taken_delta));
      end
    end
  end

  // The room flags are registered over the ring base before this cycle's issue,
  // which can only leave them low a cycle too long.
  assign ring_used = ring_taken - ring_base;
  assign pinhole_used = pinhole_write_ptr - pinhole_read_ptr;

  assign ring_room_next = summary_take ? (ring_used < 5'(RING - 1)) : (ring_used < 5'(RING));
  assign pinhole_room_next = pinhole_claim ? (pinhole_used < 5'(PIN_DEPTH - 1)) : (pinhole_used < 5'(PIN_DEPTH));

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      ring_room <= 1'b0;
      pinhole_room <= 1'b0;
    end else begin
      ring_room <= ring_room_next;
      pinhole_room <= pinhole_room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      ring_taken <= '0;
      ring_done <= '0;
      running <= '0;
    end else begin
      if (summary_take) begin
        ring_taken <= ring_taken + 1'b1;
      end
      if (taken_valid) begin
        ring_done <= ring_done + 1'b1;
      end
      running <= running_next;
    end
  end

  // Ring and pinhole store entries to write next cycle, one-hot. A snapshot is
  // written a cycle after its record is summed, from the running register, so the
  // sum reaches a single register. Until then a lookup takes the running sum.
  logic [RING-1:0] ring_write;
  logic [RING-1:0] ring_hold;
  logic [3:0]      ring_write_next;

  assign ring_write_next = ring_done[3:0] + {3'd0, taken_valid};

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      ring_write <= '0;
      ring_hold <= '0;
      pinhole_fill <= '0;
    end else begin
      ring_hold <= ring_write;
      for (int index = 0; index < RING; index++) begin
        ring_write[index] <= summary_take && (ring_write_next == 4'(index));
      end
      for (int entry = 0; entry < PIN_DEPTH; entry++) begin
        pinhole_fill[entry] <= pinhole_claim && (pinhole_write_ptr[PIN_W-1:0] == PIN_W'(entry));
      end
    end
  end

  for (genvar index = 0; index < RING; index++) begin : g_ring
    logic             ring_clk;
    logic             snapshot_clk;
    snapshot_t        snapshot;
    logic [OFS_W-1:0] offset;
    logic             changed;
    logic             marked;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (ring_write[index]),
      .scan_en(scan_en),
      .gclk   (ring_clk)
    );

    alg_clock_gate u_snapshot_gate (
      .clk    (clk),
      .enable (ring_hold[index]),
      .scan_en(scan_en),
      .gclk   (snapshot_clk)
    );

    always_ff @(posedge ring_clk) begin
      offset <= taken_offset;
      changed <= taken_changed;
      marked <= taken_pinhole;
    end

    always_ff @(posedge snapshot_clk) begin
      snapshot <= running;
    end

    assign ring[index] = '{snapshot: snapshot, offset: offset, changed: changed, pinhole: marked};
  end

  // The counts registered a cycle ahead see the record being summed, whose ring
  // entry is written only at the end of the cycle.
  ring_t ring_seen [RING];

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      ring_seen[index] = ring[index];
      if (ring_write[index]) begin
        ring_seen[index].changed = taken_changed;
        ring_seen[index].pinhole = taken_pinhole;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // segment extraction and finalize issue

  logic [1:0] fin_alloc_count;
  logic [1:0] fin_alloc_ptr;
  logic [4:0] pinhole_commit_ptr;
  logic [4:0] pinhole_segment_ptr;
  logic       issued_last;
  logic       issue_room;
  logic       issue;

  // One finalize every two cycles keeps flow-table writes two cycles apart.
  assign issue_room = !issued_last && (fin_alloc_count != 2'(FIN_DEPTH));

  logic              held_valid;
  logic              held_pick;
  seg_desc_t         held_sd;
  logic              held_split_valid;
  logic [9:0]        held_body_delta;
  logic              held_simple;
  logic [FCNT_W-1:0] split_count;

  // Every descriptor is held for at least a cycle, so the issue decision and the
  // stage 0 operands start from registers. The record count and the pinhole
  // counts of the held segment are registered a cycle ahead over the records
  // summed by then, so a segment issues in the cycle after its last record is
  // summed.
  logic              records_ready;
  logic [4:0]        pinhole_all;
  logic [4:0]        pinhole_keep;

  assign held_simple = !held_sd.cl_valid;
  assign issue = held_valid && records_ready && (held_simple || held_split_valid) && issue_room;
  assign sd_ready = !held_valid;

  // records of the segment before its Content-Length digits, its pinhole fields
  // and its rewritten fields
  logic [15:0] before_split;
  logic [15:0] pinhole_in_segment;
  logic [15:0] pinhole_kept;
  logic [15:0] changed_kept;
  logic [4:0]  changed_count;

  // registered next cycle's view: descriptor held then, records summed by then
  seg_desc_t  next_sd;
  logic [4:0] records_next;

  assign next_sd = held_pick ? held_sd : sd;
  assign records_next = ring_done + {4'd0, taken_valid} - ring_base;

  // The records before the Content-Length digits are marked in every cycle from
  // the held descriptor, so the wire from the front reaches no compare. In the
  // cycle after a descriptor is taken the marks already describe it, and the
  // split pick is registered from them as before. The ring holds by then every
  // record that the view of the cycle before saw.
  // Each offset compare is split into a high and a low part, kept as nets,
  // because the mapper made a 13-bit ripple of the whole compare.
  localparam int SPLIT_LOW = OFS_W / 2;

  (* keep *) logic [RING-1:0] offset_high_less;
  (* keep *) logic [RING-1:0] offset_high_equal;
  (* keep *) logic [RING-1:0] offset_low_less;

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      offset_high_less[index] = ring[index].offset[OFS_W-1:SPLIT_LOW] < held_sd.cl_offset[OFS_W-1:SPLIT_LOW];
      offset_high_equal[index] = ring[index].offset[OFS_W-1:SPLIT_LOW] == held_sd.cl_offset[OFS_W-1:SPLIT_LOW];
      offset_low_less[index] = ring[index].offset[SPLIT_LOW-1:0] < held_sd.cl_offset[SPLIT_LOW-1:0];
    end
  end

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      logic [4:0] relative;
      relative = 5'(index) - {1'b0, ring_base[3:0]};
      relative = {1'b0, relative[3:0]};
      before_split[index] = (relative < 5'(held_sd.first_cancel)) &&
                            (offset_high_less[index] || (offset_high_equal[index] && offset_low_less[index]));
    end
  end

  assign split_count = count_ones(before_split);

  // The masks are only counted, so their bits are kept in record order, the
  // ring rotated down to the base. A count from the descriptor then meets a
  // constant in each bit, because the counts arrive late from the front.
  function automatic logic [15:0] from_base(input logic [15:0] bits, input logic [3:0] first);
    logic [15:0] value;
    value = bits;
    if (first[0]) begin
      value = {value[0], value[15:1]};
    end
    if (first[1]) begin
      value = {value[1:0], value[15:2]};
    end
    if (first[2]) begin
      value = {value[3:0], value[15:4]};
    end
    if (first[3]) begin
      value = {value[7:0], value[15:8]};
    end
    return value;
  endfunction

  logic [15:0] ring_pinhole;
  logic [15:0] ring_changed;
  logic [15:0] record_pinhole;
  logic [15:0] record_changed;

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      ring_pinhole[index] = ring_seen[index].pinhole;
      ring_changed[index] = ring_seen[index].changed;
    end
  end

  assign record_pinhole = from_base(ring_pinhole, ring_base[3:0]);
  assign record_changed = from_base(ring_changed, ring_base[3:0]);

  always_comb begin
    for (int rank = 0; rank < RING; rank++) begin
      logic present;
      present = 5'(rank) < records_next;
      pinhole_in_segment[rank] = present && (5'(rank) < 5'(next_sd.num_fields)) && record_pinhole[rank];
      pinhole_kept[rank] = present && (5'(rank) < 5'(next_sd.first_cancel)) && record_pinhole[rank];
      changed_kept[rank] = present && (5'(rank) < 5'(next_sd.first_cancel)) && record_changed[rank];
    end
  end

  // The masks are registered and counted in the issue cycle, which only loads
  // the stage 0 registers and the pinhole pointer with the counts.
  logic [15:0] pinhole_in_mask;
  logic [15:0] pinhole_kept_mask;
  logic [15:0] changed_kept_mask;

  always_ff @(posedge clk) begin
    records_ready <= records_next >= 5'(next_sd.num_fields);
    pinhole_in_mask <= pinhole_in_segment;
    pinhole_kept_mask <= pinhole_kept;
    changed_kept_mask <= changed_kept;
  end

  assign pinhole_all = count_ones(pinhole_in_mask);
  assign pinhole_keep = count_ones(pinhole_kept_mask);
  assign changed_count = count_ones(changed_kept_mask);

  // Snapshots at the segment's first record, split point, end and full length.
  // Each lookup is registered a cycle ahead as the ring index of its last record
  // and two flags, and decoded to a one-hot pick of a ring entry, the base or the
  // running sum in the issue cycle. The latest record summed may not be in the
  // ring yet, and is taken from the running sum. Only the index add and the two
  // compares sit behind the counts, which arrive late from the front.
  localparam int PICK_W = RING + 2;
  localparam int PICK_BASE = RING;
  localparam int PICK_RUNNING = RING + 1;

  typedef struct packed {
    logic [3:0] index;
    logic       at_first;
    logic       at_last;
  } lookup_t;

  function automatic lookup_t snapshot_lookup(input logic [4:0] count, input logic [3:0] first_less,
                                              input logic [4:0] summed);
    lookup_t lookup;
    lookup.index = first_less + count[3:0];
    lookup.at_first = count == 5'd0;
    lookup.at_last = count == summed;
    return lookup;
  endfunction

  function automatic logic [PICK_W-1:0] lookup_pick(input lookup_t lookup);
    logic [PICK_W-1:0] pick;
    for (int entry = 0; entry < RING; entry++) begin
      pick[entry] = !lookup.at_first && !lookup.at_last && (lookup.index == 4'(entry));
    end
    pick[PICK_BASE] = lookup.at_first;
    pick[PICK_RUNNING] = !lookup.at_first && lookup.at_last;
    return pick;
  endfunction

  function automatic snapshot_t snapshot_pick(input logic [PICK_W-1:0] pick, input snapshot_t start,
                                              input ring_t entries [RING], input snapshot_t summed);
    snapshot_t picked;
    picked = snapshot_t'({$bits(snapshot_t){pick[PICK_BASE]}} & start) |
             snapshot_t'({$bits(snapshot_t){pick[PICK_RUNNING]}} & summed);
    for (int entry = 0; entry < RING; entry++) begin
      picked = picked | snapshot_t'({$bits(snapshot_t){pick[entry]}} & entries[entry].snapshot);
    end
    return picked;
  endfunction

  // The end lookup has two copies, one for the sum and delta fields and one for
  // the body field, each a block of its own with keep. The split point is the
  // last record before the Content-Length digits, and those records are the
  // first of the segment, so it is found where the marks end. It is registered
  // from the marks of the held descriptor, and the ring base is not needed.
  (* keep *) lookup_t lookup_end [2];
  lookup_t           lookup_all;
  lookup_t           lookup_end_next;
  logic [3:0]        base_less;
  logic [PICK_W-1:0] end_pick_sum;
  logic [PICK_W-1:0] end_pick_body;
  logic [PICK_W-1:0] split_pick;
  snapshot_t  snapshot_end;
  snapshot_t  snapshot_end_sum;
  snapshot_t  snapshot_end_body;
  snapshot_t  snapshot_split;
  snapshot_t  snapshot_marked;
  snapshot_t  snapshot_all;

  assign base_less = ring_base[3:0] - 4'd1;
  assign lookup_end_next = snapshot_lookup(5'(next_sd.first_cancel), base_less, records_next);

  for (genvar copy = 0; copy < 2; copy++) begin : g_lookup_end
    (* keep *) always_ff @(posedge clk) begin
      lookup_end[copy] <= lookup_end_next;
    end
  end

  always_ff @(posedge clk) begin
    lookup_all <= snapshot_lookup(5'(next_sd.num_fields), base_less, records_next);
    for (int entry = 0; entry < RING; entry++) begin
      split_pick[entry] <= before_split[entry] && !before_split[(entry + 1) % RING];
    end
    split_pick[PICK_BASE] <= before_split == '0;
    split_pick[PICK_RUNNING] <= 1'b0;
  end

  assign end_pick_sum = lookup_pick(lookup_end[0]);
  assign end_pick_body = lookup_pick(lookup_end[1]);

  always_comb begin
    snapshot_end_sum = snapshot_pick(end_pick_sum, base, ring, running);
    snapshot_end_body = snapshot_pick(end_pick_body, base, ring, running);
    snapshot_end = '{sum: snapshot_end_sum.sum, delta: snapshot_end_sum.delta, body: snapshot_end_body.body};
    snapshot_all = snapshot_pick(lookup_pick(lookup_all), base, ring, running);
    snapshot_marked = snapshot_pick(split_pick, base, ring, running);
    if (held_simple) begin
      snapshot_split = snapshot_end;
    end else begin
      snapshot_split = snapshot_marked;
    end
  end

  // The marks before the split are a run from the ring base, and the run ends
  // at the entry that the count gives.
  logic [3:0] split_index;
  logic       split_zero;

  always_ff @(posedge clk) begin
    split_index <= 4'(ring_base + 5'(split_count) - 5'd1);
    split_zero <= split_count == '0;
  end

  always_ff @(posedge clk) begin
    if (!summary_reset && issue && !held_simple) begin
      if (split_zero) begin
        assert (split_pick == PICK_W'(1) << PICK_BASE);
      end else begin
        assert (split_pick == PICK_W'(1) << split_index);
      end
    end
  end

  // The view's descriptor select is a copy of the held flag. Both blocks have
  // keep, because it drives every descriptor bit of the view and synthesis
  // merges equal flops.
  (* keep *) always_ff @(posedge clk) begin
    if (summary_reset) begin
      held_pick <= 1'b0;
    end else if (issue) begin
      held_pick <= 1'b0;
    end else if (sd_valid && sd_ready) begin
      held_pick <= 1'b1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (summary_reset) begin
      held_valid <= 1'b0;
      held_split_valid <= 1'b0;
    end else begin
      if (issue) begin
        held_valid <= 1'b0;
      end else if (sd_valid && sd_ready) begin
        held_valid <= 1'b1;
      end
      if (issue || (sd_valid && sd_ready)) begin
        held_split_valid <= 1'b0;
      end else if (held_valid && ((ring_done - ring_base) >= 5'(held_sd.num_fields))) begin
        held_split_valid <= 1'b1;
      end
    end
  end

  // The descriptor register follows the input while nothing is held, so its gate
  // enable is a register. It keeps the descriptor a cycle past its issue, when its
  // fields go to the queue. The Content-Length value and sums have a gate of
  // their own, which also opens in the cycle after the unit takes a descriptor
  // flagged with sd_cl_due, because sd carries that descriptor's value then.
  // Such a segment issues a cycle later at the earliest, since a Content-Length
  // segment waits for its split point.
  logic        held_clk;
  logic        held_cl_clk;
  logic        held_cl_due;
  seg_desc_t   held_raw;
  logic        held_cl_valid;
  logic [15:0] held_cl_value;
  logic [15:0] held_cl_prefix;
  logic [15:0] held_cl_sum;

  alg_clock_gate u_held_gate (
    .clk    (clk),
    .enable (!held_valid),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  alg_clock_gate u_held_cl_gate (
    .clk    (clk),
    .enable (!held_valid || held_cl_due),
    .scan_en(scan_en),
    .gclk   (held_cl_clk)
  );

  always_ff @(posedge held_clk) begin
    held_raw <= sd;
  end

  always_ff @(posedge held_cl_clk) begin
    held_cl_valid <= sd.cl_valid;
    held_cl_value <= sd.cl_value;
    held_cl_prefix <= sd.cl_prefix;
    held_cl_sum <= sd.cl_sum;
  end

  always_comb begin
    held_sd = held_raw;
    held_sd.cl_valid = held_cl_valid;
    held_sd.cl_value = held_cl_value;
    held_sd.cl_prefix = held_cl_prefix;
    held_sd.cl_sum = held_cl_sum;
  end

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      held_cl_due <= 1'b0;
    end else begin
      held_cl_due <= sd_valid && sd_ready && sd_cl_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!summary_reset) begin
      assert (!(held_cl_due && issue));
    end
  end

  logic [9:0] body_difference;

  alg_prefix_add #(.WIDTH(10)) u_body_add (
    .a        (snapshot_end.body),
    .b        (~base.body),
    .carry_in (1'b1),
    .sum      (body_difference),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    held_body_delta <= body_difference;
  end

  always_ff @(posedge clk) begin
    if (summary_reset) begin
      ring_base <= '0;
    end else if (issue) begin
      ring_base <= ring_base + 5'(held_sd.num_fields);
    end
  end

  // The base snapshot moves in the cycle after an issue, while the lookups still
  // describe the issued segment, so its gate enable is a register. No segment
  // issues in that cycle, and a Content-Length segment, the only reader of the
  // body delta, issues later still.
  logic base_clk;

  alg_clock_gate u_base_gate (
    .clk    (clk),
    .enable (issued_last || summary_reset),
    .scan_en(scan_en),
    .gclk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (summary_reset) begin
      base <= '0;
    end else begin
      base <= snapshot_all;
    end
  end

  // recent flow-table writes
  logic              write1_valid;
  logic [FLOW_W-1:0] write1_flow;
  flow_entry_t       write1_data;
  logic              stage3_write;
  logic [FLOW_W-1:0] stage3_flow;
  logic              stage3_syn_noack;
  flow_entry_t       stage3_entry_new;
  flow_entry_t       stage1_forward;

  // ---------------------------------------------------------------------------
  // stage 0: flow-table read issued, Content-Length count, checksum partial sums

  logic               stage0_valid;
  logic [1:0]         stage0_tag;
  logic [FLOW_W-1:0]  stage0_flow;
  logic               stage0_dir;
  logic               stage0_malformed;
  logic               stage0_oversize;
  logic               stage0_syn_noack;
  logic               stage0_ack_flag;
  logic [31:0]        stage0_seq;
  logic [23:0]        stage0_seq_less;
  logic [23:0]        stage0_seq_more;
  logic [31:0]        stage0_ack;
  logic [15:0]        stage0_csum;
  logic [OFS_W-1:0]   stage0_in_len;
  logic [TLEN_W-1:0]  stage0_tail_in;
  logic [8:0]         stage0_base_low;
  logic [9:0]         stage0_bound_low;
  logic [TLEN_W-1:0]  stage0_tail_out;
  logic [15:0]        stage0_psum_orig;
  logic [15:0]        stage0_psum_spliced;
  logic               stage0_cl_valid;
  logic [2:0]         stage0_cl_len;
  logic [15:0]        stage0_cl_prefix;
  logic [15:0]        stage0_cl_sum;
  logic               stage0_cl_odd;
  logic [15:0]        stage0_sum_first;
  logic [15:0]        stage0_sum_split;
  logic [15:0]        stage0_sum_end;
  logic [9:0]         stage0_delta_first;
  logic [9:0]         stage0_delta_end;
  logic               stage0_first_parity;
  logic               stage0_split_parity;
  logic signed [17:0] stage0_cl_value;
  logic [FCNT_W-1:0]  stage0_changed;
  logic [FCNT_W-1:0]  stage0_fields;
  logic [4:0]         stage0_pinhole_start;
  logic [4:0]         stage0_pinhole_all;
  logic [4:0]         stage0_pinhole_keep;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      stage0_valid <= 1'b0;
      issued_last <= 1'b0;
      fe_rd_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
      issued_last <= issue;
      fe_rd_valid <= issue && !held_sd.malformed;
    end
  end

  logic [TLEN_W-1:0] issue_tail_in;

  assign issue_tail_in = held_sd.tail_in ? held_sd.tail_in_len : '0;

  // Stage registers load every cycle, and only their valid bit follows the issue.
  always_ff @(posedge clk) begin
    fe_rd_flow <= held_sd.flow;
    stage0_tag <= fin_alloc_ptr;
    stage0_flow <= held_sd.flow;
    stage0_dir <= held_sd.dir;
    stage0_malformed <= held_sd.malformed;
    stage0_oversize <= held_sd.oversize;
    stage0_syn_noack <= held_sd.flags[FLAG_SYN] && !held_sd.flags[FLAG_ACK];
    stage0_ack_flag <= held_sd.flags[FLAG_ACK];
    stage0_seq <= held_sd.seq;
    stage0_ack <= held_sd.ack;
    stage0_csum <= held_sd.csum;
    stage0_in_len <= held_sd.in_len;
    stage0_tail_in <= issue_tail_in;
    stage0_base_low <= {1'b0, held_sd.seq[7:0]} - {2'b00, issue_tail_in};
    stage0_bound_low <= {2'b00, held_sd.seq[7:0]} - {3'b000, issue_tail_in} + 10'd1;
    stage0_tail_out <= held_sd.tail_out ? held_sd.tail_out_len : '0;
    stage0_psum_orig <= held_sd.psum_orig;
    stage0_psum_spliced <= held_sd.psum_spliced;
    stage0_cl_valid <= held_sd.cl_valid;
    stage0_cl_len <= held_sd.cl_len;
    stage0_cl_prefix <= held_sd.cl_prefix;
    stage0_cl_sum <= held_sd.cl_sum;
    stage0_cl_odd <= held_sd.cl_offset[0];
    stage0_sum_first <= base.sum;
    stage0_sum_split <= snapshot_split.sum;
    stage0_sum_end <= snapshot_end.sum;
    stage0_delta_first <= base.delta;
    stage0_delta_end <= snapshot_end.delta;
    stage0_first_parity <= base.delta[0];
    stage0_split_parity <= snapshot_split.delta[0];
    stage0_cl_value <= $signed({2'b00, held_sd.cl_value}) + 18'(signed'(held_body_delta));
    stage0_changed <= FCNT_W'(changed_count);
    stage0_fields <= held_sd.num_fields;
    stage0_pinhole_start <= pinhole_segment_ptr;
    stage0_pinhole_all <= pinhole_all;
    stage0_pinhole_keep <= pinhole_keep;
  end

  // The high part of seq, one less and one more, is summed here from the stage
  // register rather than at issue, because the descriptor register also drives
  // every other stage 0 flop.
  alg_prefix_add #(.WIDTH(24)) u_seq_less_add (
    .a        (stage0_seq[31:8]),
    .b        ('1),
    .carry_in (1'b0),
    .sum      (stage0_seq_less),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(24)) u_seq_more_add (
    .a        (stage0_seq[31:8]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (stage0_seq_more),
    .carry_out()
  );

  // The pinhole pointer moves in the cycle after an issue, from the registered
  // count, which is in time because no segment issues in that cycle.
  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      pinhole_segment_ptr <= '0;
    end else if (stage0_valid) begin
      pinhole_segment_ptr <= pinhole_segment_ptr + stage0_pinhole_all;
    end
  end

  logic [2:0]         stage0_digits;
  logic               stage0_cl_bad;
  logic [36:0]        stage0_dabble;
  logic [31:0]        stage0_fixed_pair;
  logic [15:0]        stage0_sum_even;
  logic [15:0]        stage0_split_part;
  logic [15:0]        stage0_rest_part;
  logic [15:0]        stage0_cl_even;
  logic [31:0]        stage0_cl_odd_pair;
  logic signed [12:0] stage0_delta;
  logic               stage0_pre_parity;

  always_comb begin
    logic [36:0] state;
    stage0_cl_bad = (stage0_cl_value < 0) || (stage0_cl_value > 18'sd99999);
    if (stage0_cl_value >= 18'sd10000) begin
      stage0_digits = 3'd5;
    end else if (stage0_cl_value >= 18'sd1000) begin
      stage0_digits = 3'd4;
    end else if (stage0_cl_value >= 18'sd100) begin
      stage0_digits = 3'd3;
    end else if (stage0_cl_value >= 18'sd10) begin
      stage0_digits = 3'd2;
    end else begin
      stage0_digits = 3'd1;
    end
    state = {20'd0, stage0_cl_value[16:0]};
    for (int step = 0; step < 6; step++) begin
      state = dabble_step(state);
    end
    stage0_dabble = state;
  end

  always_comb begin
    // The old acknowledgment always leaves the sum. A segment without the ACK flag
    // keeps its number, which then goes back in with the new sequence number.
    // The words that leave the sum with every segment are reduced to a carry-save
    // pair here and added up in stage 1, so neither stage has a long carry.
    stage0_fixed_pair = fixed_reduce(~stage0_csum, ~stage0_seq[31:16], ~stage0_seq[15:0], ~stage0_ack[31:16],
                                     ~stage0_ack[15:0], ~{3'd0, stage0_in_len}, ~stage0_psum_orig);
    stage0_delta = 13'(signed'(stage0_delta_end - stage0_delta_first));
    stage0_pre_parity = stage0_split_parity ^ stage0_first_parity;
    stage0_cl_even = stage0_cl_valid ? swap_if(stage0_pre_parity, ~stage0_cl_sum) : 16'h0000;
    stage0_cl_odd_pair = ones_carry_save(swap_if(stage0_pre_parity, stage0_cl_prefix),
                                         swap_if(!stage0_pre_parity, ~stage0_cl_prefix),
                                         swap_if(!stage0_pre_parity, ~stage0_cl_sum));
  end

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_sum_even_add (
    .a        (stage0_sum_end),
    .b        (~stage0_sum_first),
    .carry_in (1'b0),
    .sum      (stage0_sum_even),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_split_part_add (
    .a        (stage0_sum_split),
    .b        (~stage0_sum_first),
    .carry_in (1'b0),
    .sum      (stage0_split_part),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_rest_part_add (
    .a        (stage0_sum_end),
    .b        (~stage0_sum_split),
    .carry_in (1'b0),
    .sum      (stage0_rest_part),
    .carry_out()
  );

  // The carried tail moves the sequence number back by less than a byte's
  // range, so only the low byte is subtracted, at issue, and its borrow or
  // carry picks a high part here. The boundary is one above it.
  logic [23:0] stage0_bound_high;

  always_comb begin
    if (stage0_bound_low[9]) begin
      stage0_bound_high = stage0_seq_less;
    end else if (stage0_bound_low[8]) begin
      stage0_bound_high = stage0_seq_more;
    end else begin
      stage0_bound_high = stage0_seq[31:8];
    end
  end

  // ---------------------------------------------------------------------------
  // stage 1: total length change and the edited payload sum without the new digits

  logic               stage1_valid;
  logic [1:0]         stage1_tag;
  logic [FLOW_W-1:0]  stage1_flow;
  logic               stage1_dir;
  logic               stage1_malformed;
  logic               stage1_oversize;
  logic               stage1_syn_noack;
  logic               stage1_ack_flag;
  logic [31:0]        stage1_ack;
  logic [31:0]        stage1_seq_base;
  logic [31:0]        stage1_boundary;
  logic [OFS_W-1:0]   stage1_len_base;
  logic [15:0]        stage1_psum_orig;
  logic [15:0]        stage1_psum_spliced;
  logic               stage1_cl_valid;
  logic               stage1_cl_bad;
  logic [2:0]         stage1_digits;
  logic signed [3:0]  stage1_cl_change;
  logic               stage1_text_odd;
  logic [36:0]        stage1_dabble;
  logic [31:0]        stage1_fixed_pair;
  logic [15:0]        stage1_sum_even;
  logic [15:0]        stage1_split_part;
  logic [15:0]        stage1_rest_part;
  logic               stage1_first_parity;
  logic [15:0]        stage1_cl_even;
  logic [31:0]        stage1_cl_odd_pair;
  logic [15:0]        stage1_cl_odd_part;
  logic signed [12:0] stage1_delta;
  logic [FCNT_W-1:0]  stage1_changed;
  logic [FCNT_W-1:0]  stage1_fields;
  logic [4:0]         stage1_pinhole_start;
  logic [4:0]         stage1_pinhole_all;
  logic [4:0]         stage1_pinhole_keep;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= stage0_tag;
    stage1_flow <= stage0_flow;
    stage1_dir <= stage0_dir;
    stage1_malformed <= stage0_malformed;
    stage1_oversize <= stage0_oversize;
    stage1_syn_noack <= stage0_syn_noack;
    stage1_ack_flag <= stage0_ack_flag;
    stage1_ack <= stage0_ack;
    // sequence number less the carried tail
    stage1_seq_base <= {stage0_base_low[8] ? stage0_seq_less : stage0_seq[31:8], stage0_base_low[7:0]};
    stage1_boundary <= {stage0_bound_high, stage0_bound_low[7:0]};
    // A malformed or oversize segment keeps its length, and has no tails anyway.
    if (stage0_malformed || stage0_oversize) begin
      stage1_len_base <= stage0_in_len;
    end else begin
      stage1_len_base <= stage0_in_len + OFS_W'(stage0_tail_in) - OFS_W'(stage0_tail_out);
    end
    stage1_psum_orig <= stage0_psum_orig;
    stage1_psum_spliced <= stage0_psum_spliced;
    stage1_cl_valid <= stage0_cl_valid;
    stage1_cl_bad <= stage0_cl_valid && stage0_cl_bad;
    stage1_digits <= stage0_digits;
    stage1_cl_change <= stage0_cl_valid ? ($signed({1'b0, stage0_digits}) - $signed({1'b0, stage0_cl_len})) : 4'sd0;
    stage1_text_odd <= stage0_cl_odd ^ stage0_pre_parity;
    stage1_dabble <= stage0_dabble;
    stage1_fixed_pair <= stage0_fixed_pair;
    stage1_sum_even <= stage0_sum_even;
    stage1_split_part <= stage0_split_part;
    stage1_rest_part <= stage0_rest_part;
    stage1_first_parity <= stage0_first_parity;
    stage1_cl_even <= stage0_cl_even;
    stage1_cl_odd_pair <= stage0_cl_valid ? stage0_cl_odd_pair : 32'd0;
    stage1_delta <= stage0_delta;
    stage1_changed <= stage0_changed;
    stage1_fields <= stage0_fields;
    stage1_pinhole_start <= stage0_pinhole_start;
    stage1_pinhole_all <= stage0_pinhole_all;
    stage1_pinhole_keep <= stage0_pinhole_keep;
  end

  // The parity of the digit change selects 32 sum bits in stage 2, so it has a
  // flop of its own next to them, with keep so that synthesis does not merge it.
  (* keep *) logic stage1_change_odd;

  (* keep *) always_ff @(posedge clk) begin
    stage1_change_odd <= stage0_cl_valid && (stage0_digits[0] ^ stage0_cl_len[0]);
  end

  always_ff @(posedge clk) begin
    if (!finalize_reset) begin
      assert (stage1_change_odd == stage1_cl_change[0]);
    end
  end

  // The odd Content-Length part is reduced to a pair in stage 0 and added here.
  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_cl_odd_add (
    .a        (stage1_cl_odd_pair[31:16]),
    .b        (stage1_cl_odd_pair[15:0]),
    .carry_in (1'b0),
    .sum      (stage1_cl_odd_part),
    .carry_out()
  );

  logic signed [12:0] stage1_total;
  logic               stage1_end_parity;
  logic [31:0]        stage1_off_pair;
  logic [15:0]        stage1_even;
  logic [15:0]        stage1_odd;
  logic [15:0]        stage1_odd_added;
  logic [15:0]        stage1_fixed_added;
  logic [15:0]        stage1_off_added;
  logic [36:0]        stage1_dabble_next;

  always_comb begin
    logic [36:0] state;
    logic [31:0] off_level;
    // checksum without edits, reduced a stage early
    off_level = ones_carry_save(stage1_fixed_pair[31:16], stage1_fixed_pair[15:0], {3'd0, stage1_len_base});
    stage1_off_pair = ones_carry_save(off_level[31:16], off_level[15:0],
                                      stage1_oversize ? stage1_psum_orig : stage1_psum_spliced);
    stage1_total = stage1_delta + 13'(stage1_cl_change);
    stage1_end_parity = stage1_total[0];
    stage1_even = swap_if(stage1_first_parity, stage1_sum_even);
    stage1_odd = swap_if(stage1_first_parity, stage1_odd_added);
    state = stage1_dabble;
    for (int step = 0; step < 6; step++) begin
      state = dabble_step(state);
    end
    stage1_dabble_next = state;
  end

  // The propagate terms of this adder are kept, because the mapper chained
  // them into a ripple once the stage 2 select had a flop of its own.
  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1), .KEEP_PROPAGATE(1'b1)) u_odd_add (
    .a        (stage1_split_part),
    .b        (swap16(stage1_rest_part)),
    .carry_in (1'b0),
    .sum      (stage1_odd_added),
    .carry_out()
  );

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_fixed_add (
    .a        (stage1_fixed_pair[31:16]),
    .b        (stage1_fixed_pair[15:0]),
    .carry_in (1'b0),
    .sum      (stage1_fixed_added),
    .carry_out()
  );

  assign cyclic_a[1] = stage1_off_pair[31:16];
  assign cyclic_b[1] = stage1_off_pair[15:0];
  assign stage1_off_added = cyclic_sum[1];

  // The cyclic adders are ones' complement sums. Each bit takes the group
  // generate of the sixteen bits below it, wrapping around, so there is no
  // end-around carry to fan out to every bit after the tree. Position p of the
  // levels stands for bit p mod 16, and a level only builds the positions whose
  // group is whole. The nets are kept so that the mapper cannot fold the tree.
  for (genvar adder = 0; adder < 2; adder++) begin : g_cyclic
    logic [15:0] propagate_bits;

    assign propagate_bits = cyclic_a[adder] ^ cyclic_b[adder];

    for (genvar level = 0; level <= 4; level++) begin : g_level
      (* keep *) logic [30:0] group_generate;
      (* keep *) logic [30:0] group_propagate;

      if (level == 0) begin : g_first
        for (genvar position = 0; position < 31; position++) begin : g_position
          assign group_generate[position] = cyclic_a[adder][position % 16] & cyclic_b[adder][position % 16];
          assign group_propagate[position] = propagate_bits[position % 16];
        end
      end else begin : g_next
        localparam int SPAN = 1 << (level - 1);
        localparam int FIRST = (1 << level) - 1;

        for (genvar position = 0; position < 31; position++) begin : g_position
          if (position >= FIRST) begin : g_merge
            assign group_generate[position] = g_level[level-1].group_generate[position] |
                                              (g_level[level-1].group_propagate[position] &
                                               g_level[level-1].group_generate[position - SPAN]);
            assign group_propagate[position] = g_level[level-1].group_propagate[position] &
                                               g_level[level-1].group_propagate[position - SPAN];
          end else begin : g_pass
            assign group_generate[position] = g_level[level-1].group_generate[position];
            assign group_propagate[position] = g_level[level-1].group_propagate[position];
          end
        end
      end
    end

    assign cyclic_sum[adder] = propagate_bits ^ g_level[4].group_generate[30:15];
  end


  // edited length
  logic [OFS_W-1:0]   stage1_len_edit_added;
  logic [2*OFS_W-1:0] stage1_len_edit_pair;

  always_comb begin
    logic [OFS_W-1:0] delta_term;
    logic [OFS_W-1:0] change_term;
    delta_term = OFS_W'(stage1_delta);
    change_term = OFS_W'(stage1_cl_change);
    stage1_len_edit_pair[2*OFS_W-1:OFS_W] = stage1_len_base ^ delta_term ^ change_term;
    stage1_len_edit_pair[OFS_W-1:0] = {(stage1_len_base[OFS_W-2:0] & delta_term[OFS_W-2:0]) |
                                       (stage1_len_base[OFS_W-2:0] & change_term[OFS_W-2:0]) |
                                       (delta_term[OFS_W-2:0] & change_term[OFS_W-2:0]), 1'b0};
  end

  alg_prefix_add #(.WIDTH(OFS_W)) u_len_edit_add (
    .a        (stage1_len_edit_pair[2*OFS_W-1:OFS_W]),
    .b        (stage1_len_edit_pair[OFS_W-1:0]),
    .carry_in (1'b0),
    .sum      (stage1_len_edit_added),
    .carry_out()
  );

  // ---------------------------------------------------------------------------
  // stage 2: flow entry, sequence arithmetic, sequence boundary test

  logic               stage2_valid;
  logic [1:0]         stage2_tag;
  logic [FLOW_W-1:0]  stage2_flow;
  logic               stage2_dir;
  logic               stage2_malformed;
  logic               stage2_oversize;
  logic               stage2_syn_noack;
  logic               stage2_ack_flag;
  logic [31:0]        stage2_ack;
  logic [10:0]        stage2_ack_high_less;
  logic [10:0]        stage2_ack_high_more;
  logic [31:0]        stage2_seq_base;
  logic [31:0]        stage2_boundary;
  logic [OFS_W-1:0]   stage2_len_base;
  logic [OFS_W-1:0]   stage2_len_edit;
  logic [15:0]        stage2_fixed_sum;
  logic [15:0]        stage2_sum_edits;
  logic [15:0]        stage2_psum_turned;
  logic [15:0]        stage2_cl_part;
  logic [15:0]        stage2_sum_off;
  logic               stage2_cl_valid;
  logic               stage2_cl_bad;
  logic [2:0]         stage2_digits;
  logic               stage2_text_odd;
  logic [36:0]        stage2_dabble;
  logic signed [12:0] stage2_total;
  logic [FCNT_W-1:0]  stage2_changed;
  logic [FCNT_W-1:0]  stage2_fields;
  logic [4:0]         stage2_pinhole_start;
  logic [4:0]         stage2_pinhole_all;
  logic [4:0]         stage2_pinhole_keep;
  flow_half_t         stage2_forward_own;
  flow_half_t         stage2_forward_other;
  // The select is one-hot (forward, read direction 1, read direction 0) and
  // registered sixteen times, so that each copy drives four bits of each half.
  (* keep *) logic [15:0] stage2_pick_forward;
  (* keep *) logic [15:0] stage2_pick_dir1;
  (* keep *) logic [15:0] stage2_pick_dir0;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    stage2_flow <= stage1_flow;
    stage2_dir <= stage1_dir;
    stage2_malformed <= stage1_malformed;
    stage2_oversize <= stage1_oversize;
    stage2_syn_noack <= stage1_syn_noack;
    stage2_ack_flag <= stage1_ack_flag;
    stage2_ack <= stage1_ack;
    stage2_ack_high_less <= stage1_ack[31:21] - 11'd1;
    stage2_ack_high_more <= stage1_ack[31:21] + 11'd1;
    stage2_seq_base <= stage1_seq_base;
    stage2_boundary <= stage1_boundary;
    stage2_len_base <= stage1_len_base;
    stage2_len_edit <= stage1_len_edit_added;
    stage2_fixed_sum <= stage1_fixed_added;
    // An odd change of the digit count moves the parity of every byte after them.
    stage2_sum_edits <= stage1_change_odd ? stage1_odd : stage1_even;
    stage2_cl_part <= stage1_change_odd ? stage1_cl_odd_part : stage1_cl_even;
    stage2_psum_turned <= swap_if(stage1_end_parity, stage1_psum_spliced);
    stage2_sum_off <= stage1_off_added;
    stage2_cl_valid <= stage1_cl_valid;
    stage2_cl_bad <= stage1_cl_bad;
    stage2_digits <= stage1_digits;
    stage2_text_odd <= stage1_text_odd;
    stage2_dabble <= stage1_dabble_next;
    stage2_total <= stage1_total;
    stage2_changed <= stage1_changed;
    stage2_fields <= stage1_fields;
    stage2_pinhole_start <= stage1_pinhole_start;
    stage2_pinhole_all <= stage1_pinhole_all;
    stage2_pinhole_keep <= stage1_pinhole_keep;
    if (stage1_syn_noack) begin
      stage2_forward_own <= '0;
      stage2_forward_other <= '0;
    end else begin
      stage2_forward_own <= stage1_dir ? stage1_forward.dir1 : stage1_forward.dir0;
      stage2_forward_other <= stage1_dir ? stage1_forward.dir0 : stage1_forward.dir1;
    end
  end

  // The youngest write that the flow unit has not yet seen when this read reaches
  // it is picked a cycle early, so that one select remains on the read data.
  logic stage1_pick_forward;

  // A SYN without ACK takes the zero entry, as a forward of zeros.
  assign stage1_pick_forward = (stage3_write && (stage3_flow == stage1_flow)) ||
                               (fe_wr_valid && (fe_wr_flow == stage1_flow)) ||
                               (write1_valid && (write1_flow == stage1_flow)) || stage1_syn_noack;

  for (genvar copy = 0; copy < 16; copy++) begin : g_pick_forward
    (* keep *) always_ff @(posedge clk) begin
      stage2_pick_forward[copy] <= stage1_pick_forward;
      stage2_pick_dir1[copy] <= !stage1_pick_forward && stage1_dir;
      stage2_pick_dir0[copy] <= !stage1_pick_forward && !stage1_dir;
    end
  end

  always_comb begin
    if (stage3_write && (stage3_flow == stage1_flow)) begin
      stage1_forward = stage3_syn_noack ? '0 : stage3_entry_new;
    end else if (fe_wr_valid && (fe_wr_flow == stage1_flow)) begin
      stage1_forward = fe_wr_data;
    end else begin
      stage1_forward = write1_data;
    end
  end

  // flow entry with the writes that the flow unit cannot have seen yet
  flow_half_t stage2_half_own;
  flow_half_t stage2_half_other;

  always_comb begin
    for (int part = 0; part < 16; part++) begin
      stage2_half_own[4*part +: 4] = ({4{stage2_pick_forward[part]}} & stage2_forward_own[4*part +: 4]) |
                                     ({4{stage2_pick_dir1[part]}} & fe_rd_data.dir1[4*part +: 4]) |
                                     ({4{stage2_pick_dir0[part]}} & fe_rd_data.dir0[4*part +: 4]);
      stage2_half_other[4*part +: 4] = ({4{stage2_pick_forward[part]}} & stage2_forward_other[4*part +: 4]) |
                                       ({4{stage2_pick_dir1[part]}} & fe_rd_data.dir0[4*part +: 4]) |
                                       ({4{stage2_pick_dir0[part]}} & fe_rd_data.dir1[4*part +: 4]);
    end
  end

  logic signed [31:0] stage2_delta_own;
  logic signed [20:0] stage2_new_after;
  logic               stage2_after_own;
  flow_half_t         stage2_half_new;
  flow_entry_t        stage2_entry_new;
  logic [16:0]        stage2_seq_low_after;
  logic [18:0]        stage2_seq_low_before;
  logic [22:0]        ack_low_after;
  logic [22:0]        ack_low_before;

  // a + b - c as a carry-save pair, added by a prefix adder with a carry in of one
  function automatic logic [45:0] sub_pair(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] inverted;
    logic [22:0] partial;
    logic [22:0] carry;
    inverted = ~c;
    partial = a ^ b ^ inverted;
    carry = {(a[21:0] & b[21:0]) | (a[21:0] & inverted[21:0]) | (b[21:0] & inverted[21:0]), 1'b0};
    return {partial, carry};
  endfunction

  logic [45:0] seq_before_pair;
  logic [45:0] ack_before_pair;
  logic [22:0] ack_after_term;

  // high part after a signed carry of -1, 0 or 1 out of bit 20
  function automatic logic [10:0] ack_high_pick(input logic [1:0] carry, input logic [10:0] same,
                                                input logic [10:0] less, input logic [10:0] more);
    case (carry)
      2'b11: return less;
      2'b01: return more;
      default: return same;
    endcase
  endfunction

  assign stage2_delta_own = 32'(stage2_half_own.delta_after);

  (* keep_hierarchy *)
  alg_boundary_test u_seq_test (
    .value      (stage2_seq_base),
    .boundary   (stage2_half_own.boundary),
    .change_zero(stage2_half_own.change == 12'sd0),
    .after      (stage2_after_own)
  );

  // The translated sequence number is added here in its low half only, and the
  // high half with the carry in stage 3. The acknowledgment number is translated
  // in its low 21 bits, and in stage 3 the carry picks one of the high parts
  // prepared in stage 1.
  always_comb begin
    seq_before_pair = sub_pair({7'd0, stage2_seq_base[15:0]}, {7'd0, stage2_delta_own[15:0]},
                               23'(stage2_half_own.change));
    ack_before_pair = sub_pair({2'b00, stage2_ack[20:0]}, 23'(stage2_half_other.change),
                               23'(stage2_half_other.delta_after));
    ack_after_term = ~23'(stage2_half_other.delta_after);
  end

  // The five sums of this stage use Kogge-Stone trees, whose nodes drive two
  // loads each, because the read data arrives late and the wider trees of the
  // shared adder needed buffers at every level. A carry in is folded into the
  // generate of bit 0. The nets are kept so that the mapper cannot fold them.
  localparam int TREE_W = 23;
  localparam int TREE_COUNT = 5;

  logic [TREE_W-1:0]     tree_a [TREE_COUNT];
  logic [TREE_W-1:0]     tree_b [TREE_COUNT];
  logic [TREE_COUNT-1:0] tree_carry_in;
  logic [TREE_W-1:0]     tree_sum [TREE_COUNT];
  logic [20:0]           new_after_sum;

  always_comb begin
    tree_a[0] = {7'd0, stage2_seq_base[15:0]};
    tree_b[0] = {7'd0, stage2_delta_own[15:0]};
    tree_carry_in[0] = 1'b0;
    tree_a[1] = seq_before_pair[45:23];
    tree_b[1] = seq_before_pair[22:0];
    tree_carry_in[1] = 1'b1;
    tree_a[2] = {2'b00, stage2_ack[20:0]};
    tree_b[2] = ack_after_term;
    tree_carry_in[2] = 1'b1;
    tree_a[3] = ack_before_pair[45:23];
    tree_b[3] = ack_before_pair[22:0];
    tree_carry_in[3] = 1'b1;
    tree_a[4] = 23'(stage2_half_own.delta_after);
    tree_b[4] = 23'(stage2_total);
    tree_carry_in[4] = 1'b0;
  end

  for (genvar adder = 0; adder < TREE_COUNT; adder++) begin : g_tree
    logic [TREE_W-1:0] propagate_bits;

    assign propagate_bits = tree_a[adder] ^ tree_b[adder];

    for (genvar level = 0; level <= 5; level++) begin : g_level
      (* keep *) logic [TREE_W-1:0] group_generate;
      logic [TREE_W-1:0] group_propagate;

      if (level == 0) begin : g_first
        assign group_generate = (tree_a[adder] & tree_b[adder]) |
                                {{(TREE_W-1){1'b0}}, propagate_bits[0] & tree_carry_in[adder]};
        assign group_propagate = propagate_bits;
      end else begin : g_next
        localparam int SPAN = 1 << (level - 1);

        for (genvar position = 0; position < TREE_W; position++) begin : g_position
          if (position >= SPAN) begin : g_merge
            assign group_generate[position] = g_level[level-1].group_generate[position] |
                                              (g_level[level-1].group_propagate[position] &
                                               g_level[level-1].group_generate[position - SPAN]);
            assign group_propagate[position] = g_level[level-1].group_propagate[position] &
                                               g_level[level-1].group_propagate[position - SPAN];
          end else begin : g_pass
            assign group_generate[position] = g_level[level-1].group_generate[position];
            assign group_propagate[position] = g_level[level-1].group_propagate[position];
          end
        end
      end
    end

    assign tree_sum[adder] = propagate_bits ^ {g_level[5].group_generate[TREE_W-2:0], tree_carry_in[adder]};
  end

  assign stage2_seq_low_after = tree_sum[0][16:0];
  assign stage2_seq_low_before = tree_sum[1][18:0];
  assign ack_low_after = tree_sum[2];
  assign ack_low_before = tree_sum[3];
  assign new_after_sum = tree_sum[4][20:0];

  always_comb begin
    stage2_new_after = new_after_sum;
    stage2_half_new.boundary = stage2_boundary;
    stage2_half_new.delta_after = stage2_new_after[19:0];
    stage2_half_new.change = stage2_total[11:0];
    if (stage2_dir) begin
      stage2_entry_new = {stage2_half_new, stage2_half_other};
    end else begin
      stage2_entry_new = {stage2_half_other, stage2_half_new};
    end
  end

  logic [36:0] stage2_dabble_next;

  always_comb begin
    logic [36:0] state;
    state = stage2_dabble;
    for (int step = 0; step < 5; step++) begin
      state = dabble_step(state);
    end
    stage2_dabble_next = state;
  end

  // The five words of the edited checksum are reduced to a carry-save pair here
  // and added in stage 3.
  logic [31:0] stage2_sum_pair;

  always_comb begin
    logic [31:0] first;
    logic [31:0] second;
    first = ones_carry_save(stage2_fixed_sum, {3'd0, stage2_len_edit}, stage2_sum_edits);
    second = ones_carry_save(first[31:16], first[15:0], stage2_psum_turned);
    stage2_sum_pair = ones_carry_save(second[31:16], second[15:0], stage2_cl_part);
  end

  // ---------------------------------------------------------------------------
  // stage 3: acknowledgment boundary test, decisions, write-back

  logic               stage3_valid;
  logic [1:0]         stage3_tag;
  logic               stage3_dir;
  logic               stage3_malformed;
  logic               stage3_oversize;
  logic               stage3_ack_flag;
  logic [31:0]        stage3_ack;
  logic [22:0]        stage3_ack_low_after;
  logic [22:0]        stage3_ack_low_before;
  logic [10:0]        stage3_ack_high_less;
  logic [10:0]        stage3_ack_high_more;
  logic [31:0]        stage3_ack_after;
  logic [31:0]        stage3_ack_before;
  logic [31:0]        stage3_boundary_other;
  logic               stage3_change_zero_other;
  logic [16:0]        stage3_seq_low_after;
  logic [18:0]        stage3_seq_low_before;
  logic [15:0]        stage3_seq_high;
  logic [15:0]        stage3_delta_high;
  logic [31:0]        stage3_seq_out;
  logic               stage3_after_own;
  logic               stage3_overflow;
  logic               stage3_overflow_after;
  logic               stage3_total_nonzero;
  logic [OFS_W-1:0]   stage3_len_base;
  logic [OFS_W-1:0]   stage3_len_edit;
  logic [31:0]        stage3_sum_pair;
  logic               stage3_edits_base;
  logic [15:0]        stage3_sum_off;
  logic               stage3_cl_valid;
  logic               stage3_cl_bad;
  logic [2:0]         stage3_digits;
  logic               stage3_text_odd;
  logic [19:0]        stage3_bcd;
  logic [FCNT_W-1:0]  stage3_changed;
  logic [FCNT_W-1:0]  stage3_fields;
  logic [4:0]         stage3_pinhole_start;
  logic [4:0]         stage3_pinhole_all;
  logic [PIN_DEPTH-1:0] stage3_pinhole_write;
  logic [PIN_DEPTH-1:0] stage3_pinhole_beyond;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // queue entries of this segment's messages, decoded a stage early
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PIN_DEPTH; entry++) begin
      logic [PIN_W-1:0] position;
      position = PIN_W'(entry) - stage2_pinhole_start[PIN_W-1:0];
      stage3_pinhole_write[entry] <= stage2_valid && (5'(position) < stage2_pinhole_all);
      stage3_pinhole_beyond[entry] <= 5'(position) >= stage2_pinhole_keep;
    end
  end

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    stage3_flow <= stage2_flow;
    stage3_dir <= stage2_dir;
    stage3_malformed <= stage2_malformed;
    stage3_oversize <= stage2_oversize;
    stage3_syn_noack <= stage2_syn_noack;
    stage3_ack_flag <= stage2_ack_flag;
    stage3_ack <= stage2_ack;
    stage3_ack_low_after <= ack_low_after;
    stage3_ack_low_before <= ack_low_before;
    stage3_ack_high_less <= stage2_ack_high_less;
    stage3_ack_high_more <= stage2_ack_high_more;
    stage3_boundary_other <= stage2_half_other.boundary;
    stage3_change_zero_other <= (stage2_half_other.change == 12'sd0);
    stage3_seq_low_after <= stage2_seq_low_after;
    stage3_seq_low_before <= stage2_seq_low_before;
    stage3_seq_high <= stage2_seq_base[31:16];
    stage3_delta_high <= stage2_delta_own[31:16];
    stage3_after_own <= stage2_after_own;
    stage3_overflow_after <= (stage2_new_after[20] != stage2_new_after[19]) ||
                             (stage2_total > 13'sd2047) || (stage2_total < -13'sd2048);
    stage3_total_nonzero <= stage2_total != 13'sd0;
    stage3_entry_new <= stage2_entry_new;
    stage3_len_base <= stage2_len_base;
    stage3_len_edit <= stage2_len_edit;
    stage3_sum_pair <= stage2_sum_pair;
    stage3_edits_base <= !stage2_malformed && !stage2_oversize && !stage2_cl_bad;
    stage3_sum_off <= stage2_sum_off;
    stage3_cl_valid <= stage2_cl_valid;
    stage3_cl_bad <= stage2_cl_bad;
    stage3_digits <= stage2_digits;
    stage3_text_odd <= stage2_text_odd;
    stage3_bcd <= stage2_dabble_next[36:17];
    stage3_changed <= stage2_changed;
    stage3_fields <= stage2_fields;
    stage3_pinhole_start <= stage2_pinhole_start;
    stage3_pinhole_all <= stage2_pinhole_all;
  end

  logic        stage3_after_other;
  logic [31:0] stage3_ack_out;
  logic        stage3_edits_on;
  logic [39:0] stage3_cl_text;
  logic [15:0] stage3_text_sum;
  logic [15:0] stage3_sum;

  assign stage3_ack_after = {ack_high_pick(stage3_ack_low_after[22:21], stage3_ack[31:21], stage3_ack_high_less,
                                           stage3_ack_high_more), stage3_ack_low_after[20:0]};
  assign stage3_ack_before = {ack_high_pick(stage3_ack_low_before[22:21], stage3_ack[31:21], stage3_ack_high_less,
                                            stage3_ack_high_more), stage3_ack_low_before[20:0]};

  (* keep_hierarchy *)
  alg_boundary_test u_ack_test (
    .value      (stage3_ack_before),
    .boundary   (stage3_boundary_other),
    .change_zero(stage3_change_zero_other),
    .after      (stage3_after_other)
  );

  // new digits, most significant first, left-aligned in the text
  always_comb begin
    logic [7:0] digit_char [5];
    for (int digit = 0; digit < 5; digit++) begin
      digit_char[digit] = {4'h3, stage3_bcd[4*digit +: 4]};
    end
    stage3_cl_text = '0;
    for (int position = 0; position < 5; position++) begin
      if (position < int'(stage3_digits)) begin
        stage3_cl_text[8*position +: 8] = digit_char[int'(stage3_digits) - 1 - position];
      end
    end
    // Digit bytes never carry into each other, so the text sum is two byte sums.
    stage3_text_sum = {stage3_cl_text[7:0] + stage3_cl_text[23:16] + stage3_cl_text[39:32],
                       stage3_cl_text[15:8] + stage3_cl_text[31:24]};
  end

  // The boundary select of the sequence number waits until here, off the read
  // data. Both high halves are kept nets, so that the mapper cannot move the
  // select in front of their adders.
  logic [31:0]            stage3_seq_after;
  logic [31:0]            stage3_seq_before;
  (* keep *) logic [15:0] stage3_high_after;
  (* keep *) logic [15:0] stage3_high_before;

  assign stage3_high_after = stage3_seq_high + stage3_delta_high + 16'(stage3_seq_low_after[16]);
  assign stage3_high_before = stage3_seq_high + stage3_delta_high + 16'(signed'(stage3_seq_low_before[18:16]));
  assign stage3_seq_after = {stage3_high_after, stage3_seq_low_after[15:0]};
  assign stage3_seq_before = {stage3_high_before, stage3_seq_low_before[15:0]};

  // Copies of the boundary result for the sequence pick and the checksum pick,
  // each a block of its own with keep so that synthesis does not merge them.
  (* keep *) logic [1:0] stage3_after_copy;
  logic                  stage3_edits_sum;

  for (genvar copy = 0; copy < 2; copy++) begin : g_after_copy
    (* keep *) always_ff @(posedge clk) begin
      stage3_after_copy[copy] <= stage2_after_own;
    end
  end

  assign stage3_seq_out = stage3_after_copy[0] ? stage3_seq_after : stage3_seq_before;
  // A segment before its boundary changes no delta, so it never overflows.
  assign stage3_edits_sum = stage3_edits_base && !(stage3_after_copy[1] && stage3_overflow_after);

  assign stage3_overflow = stage3_after_own && stage3_overflow_after;

  logic [15:0] stage3_sum_added;

  alg_prefix_add #(.WIDTH(16), .END_AROUND(1'b1)) u_sum_add (
    .a        (stage3_sum_pair[31:16]),
    .b        (stage3_sum_pair[15:0]),
    .carry_in (1'b0),
    .sum      (stage3_sum_added),
    .carry_out()
  );

  always_comb begin
    stage3_ack_out = stage3_ack;
    if (stage3_ack_flag) begin
      stage3_ack_out = stage3_after_other ? stage3_ack_after : stage3_ack_before;
    end
    stage3_edits_on = stage3_edits_base && !stage3_overflow;
    stage3_sum = stage3_edits_sum ? stage3_sum_added
                                  : stage3_sum_off;
    // A write needs the segment after the boundary, so it reads the overflow of
    // that case without the boundary select.
    stage3_write = stage3_valid && !stage3_malformed &&
                   (stage3_syn_noack || (!stage3_oversize && !stage3_cl_bad && !stage3_overflow_after &&
                                         stage3_total_nonzero && stage3_after_own));
  end

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      fe_wr_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      fe_wr_valid <= stage3_write;
      write1_valid <= fe_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe_wr_flow <= stage3_flow;
    fe_wr_data <= stage3_syn_noack ? '0 : stage3_entry_new;
    write1_flow <= fe_wr_flow;
    write1_data <= fe_wr_data;
  end

  // events
  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      field_rewritten <= '0;
      field_unchanged <= '0;
      delta_overflow <= 1'b0;
    end else begin
      field_rewritten <= (stage3_valid && stage3_edits_on) ? 5'(stage3_changed) : 5'd0;
      field_unchanged <= stage3_valid ? (5'(stage3_fields) - ((stage3_edits_on) ? 5'(stage3_changed) : 5'd0)) : 5'd0;
      delta_overflow <= stage3_valid && !stage3_malformed && !stage3_oversize && !stage3_syn_noack &&
                        (stage3_overflow || stage3_cl_bad);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 4: checksum fold

  logic             stage4_valid;
  logic [1:0]       stage4_tag;
  logic [31:0]      stage4_seq;
  logic [31:0]      stage4_ack;
  logic [15:0]      stage4_sum;
  logic [15:0]      stage4_text_sum;
  logic             stage4_text_odd;
  logic [OFS_W-1:0] stage4_out_len;
  logic             stage4_edits_on;
  logic             stage4_cl_valid;
  logic [2:0]       stage4_digits;
  logic [39:0]      stage4_cl_text;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_tag <= stage3_tag;
    stage4_seq <= stage3_seq_out;
    stage4_ack <= stage3_ack_out;
    stage4_sum <= stage3_sum;
    stage4_text_sum <= stage3_text_sum;
    stage4_text_odd <= stage3_text_odd;
    stage4_out_len <= stage3_edits_on ? stage3_len_edit : stage3_len_base;
    stage4_edits_on <= stage3_edits_on;
    stage4_cl_valid <= stage3_cl_valid && stage3_edits_on;
    stage4_digits <= stage3_digits;
    stage4_cl_text <= stage3_cl_text;
  end

  logic [15:0] stage4_text_term;

  // The queue carries the partial checksum and the sum of the new Content-Length
  // digits apart. The re-serializer adds them, the new sequence and acknowledgment
  // words, and inverts, in the cycles before its second beat.
  assign stage4_text_term = stage4_cl_valid ? swap_if(stage4_text_odd, stage4_text_sum) : 16'h0000;

  // ---------------------------------------------------------------------------
  // finalized queue, allocated at issue and completed by stage 4

  fin_t                 fin_mem [FIN_DEPTH];
  logic [FIN_DEPTH-1:0] fin_done;
  logic [FIN_DEPTH-1:0] fin_oversized;
  logic [15:0]          fin_text_mem [FIN_DEPTH];
  logic                 fin_pop;

  logic                 fin_now;
  logic [FIN_DEPTH-1:0] fin_head_next;
  logic [FIN_DEPTH-1:0] fin_head_turned;
  (* keep *) logic [6:0] fin_now_pick;
  (* keep *) logic [12:0][FIN_DEPTH-1:0] fin_head;

  // The head is one-hot in thirteen copies, each a block of its own with keep, so
  // no copy drives more than twenty bits of the queue read. The last copy only
  // decodes the pop and the stage 4 test. The copies are a packed vector, since
  // synthesis merges kept copies in an unpacked array.
  localparam int HEAD_CONTROL = 12;

  assign fin_head_turned = {fin_head[HEAD_CONTROL][FIN_DEPTH-2:0], fin_head[HEAD_CONTROL][FIN_DEPTH-1]};
  assign fin_head_next = fin_pop ? fin_head_turned : fin_head[HEAD_CONTROL];

  for (genvar copy = 0; copy < 13; copy++) begin : g_fin_head
    (* keep *) always_ff @(posedge clk) begin
      if (finalize_reset) begin
        fin_head[copy] <= FIN_DEPTH'(1);
      end else begin
        fin_head[copy] <= fin_head_next;
      end
    end
  end

  // Entries complete in order, so an incomplete head is the one in stage 4. The
  // test is registered from stage 3 and the head that follows this cycle's pop,
  // with copies for the result fields.
  for (genvar copy = 0; copy < 7; copy++) begin : g_fin_now
    (* keep *) always_ff @(posedge clk) begin
      if (finalize_reset) begin
        fin_now_pick[copy] <= 1'b0;
      end else begin
        fin_now_pick[copy] <= stage3_valid && (fin_pop ? fin_head_turned[stage3_tag] : fin_head[HEAD_CONTROL][stage3_tag]);
      end
    end
  end

  assign fin_now = fin_now_pick[0];

  fin_t        fin_stored;
  logic        fin_oversize_stored;
  logic [15:0] fin_text_stored;
  logic        fin_head_done;

  always_comb begin
    for (int index = 0; index < $bits(fin_t); index++) begin
      logic picked;
      picked = 1'b0;
      for (int entry = 0; entry < FIN_DEPTH; entry++) begin
        picked = picked | (fin_head[index % 12][entry] & fin_mem[entry][index]);
      end
      fin_stored[index] = picked;
    end
    fin_oversize_stored = 1'b0;
    fin_text_stored = '0;
    fin_head_done = 1'b0;
    for (int entry = 0; entry < FIN_DEPTH; entry++) begin
      fin_oversize_stored = fin_oversize_stored | (fin_head[0][entry] & fin_oversized[entry]);
      fin_text_stored = fin_text_stored | ({16{fin_head[1][entry]}} & fin_text_mem[entry]);
      fin_head_done = fin_head_done | (fin_head[HEAD_CONTROL][entry] & fin_done[entry]);
    end
  end

  always_comb begin
    fin = fin_stored;
    if (fin_now_pick[1]) begin
      fin.out_len = stage4_out_len;
      fin.edits_on = stage4_edits_on;
      fin.cl_valid = stage4_cl_valid;
      fin.cl_new_len = stage4_digits;
    end
    if (fin_now_pick[2]) begin
      fin.seq = stage4_seq;
    end
    if (fin_now_pick[3]) begin
      fin.ack = stage4_ack;
    end
    if (fin_now_pick[4]) begin
      fin.csum = stage4_sum;
    end
    if (fin_now_pick[5]) begin
      fin.cl_text = stage4_cl_text;
    end
  end

  assign fin_oversize = fin_oversize_stored;
  assign fin_text_sum = fin_now_pick[6] ? stage4_text_term : fin_text_stored;
  assign fin_valid = (fin_alloc_count != '0) && (fin_head_done || fin_now);
  assign fin_pop = fin_valid && fin_ready;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      fin_alloc_count <= '0;
      fin_alloc_ptr <= '0;
      fin_done <= '0;
    end else begin
      fin_alloc_count <= fin_alloc_count + {1'b0, issue} - {1'b0, fin_pop};
      if (issue) begin
        fin_alloc_ptr <= (fin_alloc_ptr == 2'(FIN_DEPTH - 1)) ? 2'd0 : fin_alloc_ptr + 1'b1;
        fin_done[fin_alloc_ptr] <= 1'b0;
      end
      if (stage4_valid) begin
        fin_done[stage4_tag] <= 1'b1;
      end
    end
  end

  // Each entry is written through two gates, one for the descriptor fields at
  // stage 0 and one for the results at stage 4, with enables registered a stage
  // ahead.
  logic [FIN_DEPTH-1:0] fin_open;
  logic [FIN_DEPTH-1:0] fin_close;

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      fin_open <= '0;
      fin_close <= '0;
    end else begin
      for (int entry = 0; entry < FIN_DEPTH; entry++) begin
        fin_open[entry] <= issue && (fin_alloc_ptr == 2'(entry));
        fin_close[entry] <= stage3_valid && (stage3_tag == 2'(entry));
      end
    end
  end

  // descriptor fields and results of an entry
  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic              proto;
    logic [WORD_W-1:0] base_word;
    logic [OFS_W-1:0]  in_len;
    logic [5:0]        hdr_len;
    logic [FCNT_W-1:0] num_fields;
    logic [FCNT_W-1:0] first_cancel;
    logic              tail_in;
    logic [SLOT_W-1:0] tail_in_slot;
    logic [TLEN_W-1:0] tail_in_len;
    logic              tail_out;
    logic [SLOT_W-1:0] tail_out_slot;
    logic [TLEN_W-1:0] tail_out_len;
    logic [OFS_W-1:0]  cl_offset;
    logic [2:0]        cl_old_len;
    logic              passthrough;
    logic              oversize;
  } fin_open_t;

  typedef struct packed {
    logic [OFS_W-1:0] out_len;
    logic [31:0]      seq;
    logic [31:0]      ack;
    logic [15:0]      csum;
    logic             edits_on;
    logic             cl_valid;
    logic [2:0]       cl_new_len;
    logic [39:0]      cl_text;
    logic [15:0]      text_sum;
  } fin_close_t;

  for (genvar entry = 0; entry < FIN_DEPTH; entry++) begin : g_fin
    logic       open_clk;
    logic       close_clk;
    fin_open_t  opened;
    fin_close_t closed;

    alg_clock_gate u_open_gate (
      .clk    (clk),
      .enable (fin_open[entry]),
      .scan_en(scan_en),
      .gclk   (open_clk)
    );

    alg_clock_gate u_close_gate (
      .clk    (clk),
      .enable (fin_close[entry]),
      .scan_en(scan_en),
      .gclk   (close_clk)
    );

    always_ff @(posedge open_clk) begin
      opened.flow <= held_sd.flow;
      opened.dir <= held_sd.dir;
      opened.proto <= held_sd.proto;
      opened.base_word <= held_sd.base_word;
      opened.in_len <= held_sd.in_len;
      opened.hdr_len <= held_sd.hdr_len;
      opened.num_fields <= held_sd.num_fields;
      opened.first_cancel <= held_sd.first_cancel;
      opened.tail_in <= held_sd.tail_in;
      opened.tail_in_slot <= held_sd.tail_in_slot;
      opened.tail_in_len <= held_sd.tail_in_len;
      opened.tail_out <= held_sd.tail_out;
      opened.tail_out_slot <= held_sd.tail_out_slot;
      opened.tail_out_len <= held_sd.tail_out_len;
      opened.cl_offset <= held_sd.cl_offset;
      opened.cl_old_len <= held_sd.cl_len;
      opened.passthrough <= held_sd.malformed;
      opened.oversize <= held_sd.oversize;
    end

    always_ff @(posedge close_clk) begin
      closed.out_len <= stage4_out_len;
      closed.seq <= stage4_seq;
      closed.ack <= stage4_ack;
      closed.csum <= stage4_sum;
      closed.edits_on <= stage4_edits_on;
      closed.cl_valid <= stage4_cl_valid;
      closed.cl_new_len <= stage4_digits;
      closed.cl_text <= stage4_cl_text;
      closed.text_sum <= stage4_text_term;
    end

    always_comb begin
      fin_mem[entry].flow = opened.flow;
      fin_mem[entry].dir = opened.dir;
      fin_mem[entry].proto = opened.proto;
      fin_mem[entry].base_word = opened.base_word;
      fin_mem[entry].in_len = opened.in_len;
      fin_mem[entry].out_len = closed.out_len;
      fin_mem[entry].hdr_len = opened.hdr_len;
      fin_mem[entry].seq = closed.seq;
      fin_mem[entry].ack = closed.ack;
      fin_mem[entry].csum = closed.csum;
      fin_mem[entry].edits_on = closed.edits_on;
      fin_mem[entry].num_fields = opened.num_fields;
      fin_mem[entry].first_cancel = opened.first_cancel;
      fin_mem[entry].tail_in = opened.tail_in;
      fin_mem[entry].tail_in_slot = opened.tail_in_slot;
      fin_mem[entry].tail_in_len = opened.tail_in_len;
      fin_mem[entry].tail_out = opened.tail_out;
      fin_mem[entry].tail_out_slot = opened.tail_out_slot;
      fin_mem[entry].tail_out_len = opened.tail_out_len;
      fin_mem[entry].cl_valid = closed.cl_valid;
      fin_mem[entry].cl_offset = opened.cl_offset;
      fin_mem[entry].cl_old_len = opened.cl_old_len;
      fin_mem[entry].cl_new_len = closed.cl_new_len;
      fin_mem[entry].cl_text = closed.cl_text;
      fin_mem[entry].passthrough = opened.passthrough;
    end

    assign fin_oversized[entry] = opened.oversize;
    assign fin_text_mem[entry] = closed.text_sum;
  end

  // ---------------------------------------------------------------------------
  // pinhole queue: written as summaries arrive, released or dropped by stage 3

  pinhole_t             pinhole_store [PIN_DEPTH];
  logic [PIN_DEPTH-1:0] pinhole_dropped;
  logic                 pinhole_head_valid;
  logic                 pinhole_take;

  // The read pointer is counted ahead, and pinhole_ready, which comes late from
  // the pin, enters the take last.
  logic [4:0] pinhole_read_after;
  logic       pinhole_head_free;

  assign pinhole_head_valid = (pinhole_read_ptr != pinhole_commit_ptr);
  assign pinhole_head_free = pinhole_dropped[pinhole_read_ptr[PIN_W-1:0]] || !pinhole_valid;
  assign pinhole_take = pinhole_head_valid && (pinhole_head_free || pinhole_ready);

  always_ff @(posedge clk) begin
    if (finalize_reset) begin
      pinhole_write_ptr <= '0;
      pinhole_commit_ptr <= '0;
      pinhole_read_ptr <= '0;
      pinhole_read_after <= 5'd1;
    end else begin
      if (pinhole_claim) begin
        pinhole_write_ptr <= pinhole_write_ptr + 1'b1;
      end
      if (stage3_valid) begin
        pinhole_commit_ptr <= stage3_pinhole_start + stage3_pinhole_all;
      end
      if (pinhole_take) begin
        pinhole_read_ptr <= pinhole_read_after;
        pinhole_read_after <= pinhole_read_after + 1'b1;
      end
    end
  end

  // The port valid takes the reset straight from the synchronizer, a cycle ahead
  // of the unit, so the pinhole port is quiet from the same cycle as the other
  // ports. The unit is still in reset in the cycle after this flop leaves it,
  // and its empty queue then keeps the flop low.
  always_ff @(posedge clk) begin
    if (reset) begin
      pinhole_valid <= 1'b0;
    end else if (pinhole_take && !pinhole_dropped[pinhole_read_ptr[PIN_W-1:0]]) begin
      pinhole_valid <= 1'b1;
    end else if (pinhole_ready) begin
      pinhole_valid <= 1'b0;
    end
  end

  // The segment of a message is known only at its finalize, which also decides
  // whether it is sent.
  for (genvar entry = 0; entry < PIN_DEPTH; entry++) begin : g_pinhole
    logic fill_clk;
    logic commit_clk;
    logic [2:0] kind;
    logic [31:0] addr;
    logic [15:0] port;
    logic [FLOW_W-1:0] flow;
    logic dir;
    logic dropped;

    alg_clock_gate u_fill_gate (
      .clk    (clk),
      .enable (pinhole_fill[entry]),
      .scan_en(scan_en),
      .gclk   (fill_clk)
    );

    alg_clock_gate u_commit_gate (
      .clk    (clk),
      .enable (stage3_pinhole_write[entry]),
      .scan_en(scan_en),
      .gclk   (commit_clk)
    );

    always_ff @(posedge fill_clk) begin
      kind <= taken_kind;
      addr <= taken_addr;
      port <= taken_port;
    end

    always_ff @(posedge commit_clk) begin
      dropped <= !stage3_edits_on || stage3_pinhole_beyond[entry];
      flow <= stage3_flow;
      dir <= stage3_dir;
    end

    assign pinhole_store[entry] = '{flow: flow, dir: dir, kind: field_kind_e'(kind), addr: addr, port: port};
    assign pinhole_dropped[entry] = dropped;
  end

  // The message register follows the queue head whenever it may change, so
  // pinhole_ready reaches only its gate enable. pinhole_valid qualifies it.
  logic pinhole_clk;

  alg_clock_gate u_pinhole_gate (
    .clk    (clk),
    .enable (!pinhole_valid || pinhole_ready),
    .scan_en(scan_en),
    .gclk   (pinhole_clk)
  );

  always_ff @(posedge pinhole_clk) begin
    pinhole <= pinhole_store[pinhole_read_ptr[PIN_W-1:0]];
  end

  // The flow unit answers every read two cycles later.
  always_ff @(posedge clk) begin
    if (!finalize_reset && stage2_valid && !stage2_malformed) begin
      assert (fe_rd_data_valid);
    end
  end

endmodule
