// The carry unit keeps the free list and ages of the carry slots in flops and
// their state records in two macros. A lookup reads the macros while the
// segment's second beat is in the flow unit's register, and in the cycle after
// the beat leaves it takes the slot from the scanner's stage A register. The
// kept record takes in any later write to the same slot and stays live only
// while the slot is neither released nor given out again.
module alg_carry
  import alg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [15:0]       carry_age,

  // lookup of a segment's slot
  input  logic              look_select,
  input  logic [SLOT_W-1:0] look_slot,
  input  logic              look_taken,
  input  logic              look_valid,
  input  logic [SLOT_W-1:0] look_slot_a,
  input  logic [FLOW_W:0]   look_owner,
  input  logic [31:0]       look_seq,
  output logic [255:0]      look_record,
  output logic [255:0]      look_next,
  output logic              look_load,
  output logic              look_owned,
  output logic              look_seq_hit,
  output logic              look_seq_hit_next,
  output logic              look_live,
  output logic [SLOT_W-1:0] look_slot_kept,

  // allocation
  output logic              free_avail,
  output logic [SLOT_W-1:0] free_slot,
  input  logic              alloc,

  // state record write
  input  logic              rec_wr_valid,
  input  logic [SLOT_W-1:0] rec_wr_slot,
  input  logic [255:0]      rec_wr_data,

  // slot given back by a splice or a drop
  input  logic              release_valid,
  input  logic [SLOT_W-1:0] release_slot,

  // slot taken back by a segment cut short after its release
  input  logic              keep_valid,
  input  logic [SLOT_W-1:0] keep_slot,

  // A SYN without ACK frees the other direction's slot once its record
  // shows that the slot still belongs to that flow and direction.
  input  logic              check_valid,
  input  logic [SLOT_W-1:0] check_slot,
  input  logic [FLOW_W:0]   check_owner,
  output logic              check_drop,

  output logic              age_drop,
  output logic [SLOT_W-1:0] age_slot
);

  logic [NUM_SLOTS-1:0] in_use;
  logic [1:0]           age [NUM_SLOTS];
  logic                 live_q;
  logic [SLOT_W-1:0]    kept_slot;

  // Allocations and releases take effect a cycle after the scanner decides
  // them, which keeps its decision paths off the slot flops. A slot being
  // given out is left out of the free search meanwhile. A slot taken back
  // goes the way of an allocation but keeps its age.
  logic                 alloc_q;
  logic                 alloc_keep;
  logic [SLOT_W-1:0]    alloc_slot_q;
  logic                 rel_q;
  logic [SLOT_W-1:0]    rel_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_q <= 1'b0;
    end else begin
      rel_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_slot_q <= release_slot;
  end

  // The free search has its own copy of the allocation, because the slot
  // flops load the other across all 128 slots. Each copy has a block of its
  // own with the keep attribute, because synthesis merges equal flops.
  logic              search_alloc;
  logic [SLOT_W-1:0] search_slot;

  (* keep *) always_ff @(posedge clk) alloc_q <= ~reset & (alloc | keep_valid);
  (* keep *) always_ff @(posedge clk) alloc_slot_q <= keep_valid ? keep_slot : free_slot;
  (* keep *) always_ff @(posedge clk) search_alloc <= ~reset & (alloc | keep_valid);
  (* keep *) always_ff @(posedge clk) search_slot <= keep_valid ? keep_slot : free_slot;

  always_ff @(posedge clk) begin
    alloc_keep <= keep_valid;
  end

  // Owner checks wait in a queue of four, because a SYN can come every two
  // cycles and each check needs a free macro cycle. Each check then passes a
  // data stage and a compare stage with its own slot and owner, and stays
  // live only while no event touches its slot.
  localparam int CQ = 4;

  logic [CQ-1:0]     cq_valid;
  logic [CQ-1:0]     cq_live;
  logic [SLOT_W-1:0] cq_slot [CQ];
  logic [FLOW_W:0]   cq_owner [CQ];
  logic              chk_read;
  logic              got_valid;
  logic              got_live;
  logic [SLOT_W-1:0] got_slot;
  logic [FLOW_W:0]   got_owner;
  logic              cmp_valid;
  logic              cmp_live;
  logic [SLOT_W-1:0] cmp_slot;
  logic [FLOW_W:0]   cmp_owner;
  logic              drop_q;
  logic [SLOT_W-1:0] drop_slot_q;

  // age unit of carry_age x 64 cycles
  // The limit and the tick are registered, so the slot ages step a cycle
  // after the count reaches the limit. The period stays carry_age x 64.
  // The count is kept as whole units and a 64-cycle part, so the test
  // count >= 64 x unit - 1 becomes a 16-bit compare. It holds when the
  // units reach the unit, or fall one short in the last cycle of a part.
  // Both compares are registered. The units change only as a part starts,
  // so they are stale only in part 0, which never ticks: the units reach the
  // unit there only when the unit was just changed. A new unit then takes
  // effect up to two cycles later than a compare of the current count would
  // give.
  logic [15:0] age_units;
  logic [5:0]  age_part;
  logic [15:0] age_unit;
  logic [15:0] age_unit_less;
  logic        age_on;
  logic        age_reached;
  logic        age_last_unit;
  logic        tick_now;
  logic        tick;

  assign tick_now = age_on & (age_part != 6'd0) & (age_reached | (age_last_unit & (&age_part)));

  always_ff @(posedge clk) begin
    if (reset) begin
      age_units <= 16'd0;
      age_part <= 6'd0;
      age_unit <= 16'd0;
      age_unit_less <= 16'd0;
      age_on <= 1'b0;
      age_reached <= 1'b0;
      age_last_unit <= 1'b0;
      tick <= 1'b0;
    end else begin
      age_unit <= carry_age;
      age_unit_less <= carry_age - 16'd1;
      age_on <= carry_age != 16'd0;
      age_reached <= age_units >= age_unit;
      age_last_unit <= age_units == age_unit_less;
      tick <= tick_now;
      if (tick_now | ~age_on) begin
        age_units <= 16'd0;
        age_part <= 6'd0;
      end else begin
        age_part <= age_part + 6'd1;
        if (&age_part) begin
          age_units <= age_units + 16'd1;
        end
      end
    end
  end

  // first free slot and first aged slot, found by a tree of pairs
  function automatic logic [SLOT_W:0] first_set(input logic [NUM_SLOTS-1:0] v);
    logic [SLOT_W:0] node [2*NUM_SLOTS];
    for (int i = 0; i < NUM_SLOTS; i++) begin
      node[NUM_SLOTS + i] = {v[i], {SLOT_W{1'b0}}};
    end
    for (int k = NUM_SLOTS - 1; k >= 1; k--) begin
      logic [SLOT_W:0] lo;
      logic [SLOT_W:0] hi;
      int level;
      lo = node[2*k];
      hi = node[2*k+1];
      level = SLOT_W - 1;
      for (int m = k; m > 1; m = m / 2) begin
        level = level - 1;
      end
      node[k] = lo;
      if (~lo[SLOT_W]) begin
        node[k] = hi;
        node[k][level] = 1'b1;
      end
    end
    return node[1];
  endfunction

  logic [NUM_SLOTS-1:0] old;
  logic                 old_any;
  logic [SLOT_W-1:0]    old_slot;
  logic                 old_found;
  logic [SLOT_W-1:0]    old_found_slot;
  logic                 old_cand;
  logic [SLOT_W-1:0]    old_cand_slot;
  logic                 free_any;
  logic [SLOT_W-1:0]    free_first;

  // The slots that the search leaves out are kept as one-hot masks, each
  // registered with the flag and slot that it stands for, so that no slot
  // decode of a wide fanout comes before the priority tree.
  // live_mask: the kept lookup slot while live_q is set
  // release_mask: rel_slot_q while rel_q is set
  logic [NUM_SLOTS-1:0] live_mask;
  logic [NUM_SLOTS-1:0] release_mask;

  always_comb begin
    // The slot of a pending lookup is left to the scanner's decision, so the
    // decision never races an age drop.
    for (int i = 0; i < NUM_SLOTS; i++) begin
      old[i] = in_use[i] & (age[i] == 2'd3) & ~live_mask[i] & ~release_mask[i];
    end
    {old_found, old_found_slot} = first_set(old);
    {free_any, free_first} = first_set(~in_use & ~({{(NUM_SLOTS-1){1'b0}}, search_alloc} << search_slot));
  end

  // The search result is registered and dropped in the next cycle, so the
  // priority tree stays off the slot flops. The slot is checked again for a
  // lookup, release or owner check drop that came up meanwhile; nothing else
  // can free or renew an aged slot in that cycle. An owner check that meets
  // an age drop of its slot loses its live flag, so the slot is dropped once.
  // No slot ages out while an owner check compares, so that the two never
  // add up to more than one drop a cycle, and the drop counter takes one a
  // cycle.
  // A result is not taken in a cycle that holds a candidate, because it can
  // be that candidate again, whose in-use flag clears only at the end of the
  // cycle. This keeps the candidate out of the search inputs, at the cost of
  // a sweep of one aged slot every two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      old_cand <= 1'b0;
      old_cand_slot <= '0;
      release_mask <= '0;
    end else begin
      old_cand <= old_found & ~old_cand;
      old_cand_slot <= old_found_slot;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        release_mask[i] <= release_valid & (release_slot == SLOT_W'(i));
      end
    end
  end

  assign old_slot = old_cand_slot;
  assign old_any = old_cand & ~(live_q & (kept_slot == old_cand_slot))
                 & ~(rel_q & (rel_slot_q == old_cand_slot))
                 & ~(drop_q & (drop_slot_q == old_cand_slot))
                 & ~(cmp_valid & cmp_live);

  // Allocations are at least two cycles apart, so a free slot found from the
  // previous cycle's list is never one that was just given out.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_avail <= 1'b0;
      free_slot <= '0;
    end else begin
      free_avail <= free_any & ~alloc & ~keep_valid;
      free_slot <= free_first;
    end
  end

  assign age_drop = old_any;
  assign age_slot = old_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (alloc_q & (alloc_slot_q == SLOT_W'(i))) begin
          in_use[i] <= 1'b1;
        end else if ((rel_q & (rel_slot_q == SLOT_W'(i))) | (old_any & (old_slot == SLOT_W'(i)))
                     | (check_drop & (cmp_slot == SLOT_W'(i)))) begin
          in_use[i] <= 1'b0;
        end
      end
    end
  end

  // Free slots age too, so that a slot taken back has the age that it would
  // have had if it had stayed in use.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (alloc_q & ~alloc_keep & (alloc_slot_q == SLOT_W'(i))) begin
        age[i] <= 2'd0;
      end else if (tick & (age[i] != 2'd3)) begin
        age[i] <= age[i] + 2'd1;
      end
    end
  end

  // State macros. The lookup read goes out whenever the flow unit holds a
  // segment's second beat, before the context entry is known to point to a
  // slot, so that the late entry only passes the address select. A write
  // that meets such a cycle waits; its data stays in the scanner's record
  // register, which changes only at the next carry.
  logic              pend_valid;
  logic [SLOT_W-1:0] pend_slot;
  logic              write_now;
  logic [SLOT_W-1:0] write_slot;
  logic [255:0]      write_data;
  logic [255:0]      state_rdata;
  logic              macro_enable;
  logic [7:0]        macro_addr;
  logic [SLOT_W-1:0] other_addr;

  assign write_now = (pend_valid | rec_wr_valid) & ~look_select;
  assign write_slot = pend_valid ? pend_slot : rec_wr_slot;
  assign write_data = rec_wr_data;
  assign chk_read = cq_valid[0] & ~look_select & ~write_now;
  assign macro_enable = look_select | write_now | chk_read;
  assign other_addr = (pend_valid | rec_wr_valid) ? write_slot : cq_slot[0];
  assign macro_addr = {1'b0, look_select ? look_slot : other_addr};

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_valid <= 1'b0;
    end else if (write_now) begin
      pend_valid <= pend_valid & rec_wr_valid;
    end else begin
      pend_valid <= pend_valid | rec_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_wr_valid & (~write_now | pend_valid)) begin
      pend_slot <= rec_wr_slot;
    end
  end

  alg_sram_256x128 carry_state0 (
    .clk   (clk),
    .enable(macro_enable),
    .write (write_now),
    .addr  (macro_addr),
    .wdata (write_data[127:0]),
    .rdata (state_rdata[127:0])
  );

  alg_sram_256x128 carry_state1 (
    .clk   (clk),
    .enable(macro_enable),
    .write (write_now),
    .addr  (macro_addr),
    .wdata (write_data[255:128]),
    .rdata (state_rdata[255:128])
  );

  // owner check queue
  logic [CQ-1:0]     queue_live;
  logic              new_live;
  logic [CQ-1:0]     next_valid;
  logic [CQ-1:0]     next_live;
  logic [SLOT_W-1:0] next_slot [CQ];
  logic [FLOW_W:0]   next_owner [CQ];
  logic              got_live_now;
  logic [FLOW_W:0]   chk_read_owner;

  always_comb begin
    logic placed;
    for (int k = 0; k < CQ; k++) begin
      queue_live[k] = cq_live[k] & ~hits(cq_slot[k], alloc_q, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot)
                    & ~(check_drop & (cmp_slot == cq_slot[k]));
    end
    new_live = (in_use[check_slot] | (alloc_q & (alloc_slot_q == check_slot)))
             & ~hits(check_slot, 1'b0, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot)
             & ~(check_drop & (cmp_slot == check_slot));

    // the head leaves as it is read
    for (int k = 0; k < CQ; k++) begin
      if (chk_read) begin
        next_valid[k] = (k < CQ - 1) & cq_valid[(k < CQ - 1) ? k + 1 : k];
        next_live[k] = queue_live[(k < CQ - 1) ? k + 1 : k];
        next_slot[k] = cq_slot[(k < CQ - 1) ? k + 1 : k];
        next_owner[k] = cq_owner[(k < CQ - 1) ? k + 1 : k];
      end else begin
        next_valid[k] = cq_valid[k];
        next_live[k] = queue_live[k];
        next_slot[k] = cq_slot[k];
        next_owner[k] = cq_owner[k];
      end
    end

    // a new check joins behind the others
    placed = 1'b0;
    for (int k = 0; k < CQ; k++) begin
      if (check_valid & ~placed & ~next_valid[k]) begin
        placed = 1'b1;
        next_valid[k] = 1'b1;
        next_live[k] = new_live;
        next_slot[k] = check_slot;
        next_owner[k] = check_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cq_valid <= '0;
      cq_live <= '0;
    end else begin
      cq_valid <= next_valid;
      cq_live <= next_live;
    end
  end

  always_ff @(posedge clk) begin
    cq_slot <= next_slot;
    cq_owner <= next_owner;
  end

  // data and compare stages
  assign got_live_now = got_live & ~hits(got_slot, alloc_q, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot)
                      & ~(check_drop & (cmp_slot == got_slot));
  assign check_drop = cmp_valid & cmp_live & ~hits(cmp_slot, alloc_q, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot)
                    & (chk_read_owner == cmp_owner);

  always_ff @(posedge clk) begin
    if (reset) begin
      got_valid <= 1'b0;
      cmp_valid <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      got_valid <= chk_read;
      cmp_valid <= got_valid;
      drop_q <= check_drop;
    end
  end

  always_ff @(posedge clk) begin
    got_live <= queue_live[0];
    got_slot <= cq_slot[0];
    got_owner <= cq_owner[0];
    cmp_live <= got_live_now;
    cmp_slot <= got_slot;
    cmp_owner <= got_owner;
    drop_slot_q <= cmp_slot;
  end

  logic chk_clk;

  alg_clock_gate u_chk_gate (
    .clk    (clk),
    .enable (got_valid),
    .scan_en(scan_en),
    .gclk   (chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    chk_read_owner <= state_rdata[FLOW_W:0];
  end

  // kept record of the lookup
  // The read data of a taken lookup is loaded in the cycle after the read,
  // when the context entry is in the scanner's stage A register.
  logic              look_read;
  logic              look_now;
  logic [SLOT_W-1:0] look_slot_now;
  logic              slot_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_read <= 1'b0;
    end else begin
      look_read <= look_taken;
    end
  end

  assign look_now = look_read & look_valid;
  assign look_slot_now = look_now ? look_slot_a : kept_slot;

  logic look_clk;

  alg_clock_gate u_look_gate (
    .clk    (clk),
    .enable (look_now),
    .scan_en(scan_en),
    .gclk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    kept_slot <= look_slot_a;
  end

  logic kept_hit;
  logic kept_clk;

  // A write that waits for a lookup already updates the kept record. The
  // lookup reloads the record in the next cycle, so the early update only
  // keeps the lookup's request off the record's enable.
  assign kept_hit = (pend_valid | rec_wr_valid) & (write_slot == look_slot_now);

  alg_clock_gate u_kept_gate (
    .clk    (clk),
    .enable (look_now | kept_hit),
    .scan_en(scan_en),
    .gclk   (kept_clk)
  );

  // The record's owner and sequence end are compared with the segment's as
  // the record loads, so that the scanner's decision reads two flags. The
  // segment's owner and sequence number are kept for later loads.
  logic [255:0]      record_next;
  logic [FLOW_W:0]   key_owner_q;
  logic [31:0]       key_seq_q;
  logic [FLOW_W:0]   key_owner;
  logic [31:0]       key_seq;

  assign record_next = kept_hit ? write_data : state_rdata;
  assign look_next = record_next;
  assign look_load = look_now | kept_hit;
  assign key_owner = look_now ? look_owner : key_owner_q;
  assign key_seq = look_now ? look_seq : key_seq_q;

  always_ff @(posedge look_clk) begin
    key_owner_q <= look_owner;
    key_seq_q <= look_seq;
  end

  logic seq_hit_now;

  assign seq_hit_now = record_next[FLOW_W+32:FLOW_W+1] == key_seq;
  assign look_seq_hit_next = look_load ? seq_hit_now : look_seq_hit;

  always_ff @(posedge kept_clk) begin
    look_record <= record_next;
    look_owned <= record_next[FLOW_W:0] == key_owner;
    look_seq_hit <= seq_hit_now;
  end

  function automatic logic hits(input logic [SLOT_W-1:0] slot, input logic a, input logic [SLOT_W-1:0] a_slot,
                                input logic r, input logic [SLOT_W-1:0] r_slot, input logic d,
                                input logic [SLOT_W-1:0] d_slot);
    return (a & (a_slot == slot)) | (r & (r_slot == slot)) | (d & (d_slot == slot));
  endfunction

  assign slot_event = hits(kept_slot, alloc_q, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot);

  // The slot flops already hold this cycle's allocation, release or drop of
  // the lookup cycle, so a slot is live when it is in use and no event of
  // this cycle touches it.
  always_ff @(posedge clk) begin
    if (reset) begin
      live_q <= 1'b0;
    end else if (look_now) begin
      live_q <= in_use[look_slot_a]
              & ~hits(look_slot_a, alloc_q, alloc_slot_q, rel_q, rel_slot_q, old_any, old_slot);
    end else if (slot_event) begin
      live_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_mask <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        logic touched;
        touched = (alloc_q & (alloc_slot_q == SLOT_W'(i))) | release_mask[i] | (old_any & (old_slot == SLOT_W'(i)));
        if (look_now) begin
          live_mask[i] <= (look_slot_a == SLOT_W'(i)) & in_use[i] & ~touched;
        end else begin
          live_mask[i] <= live_mask[i] & ~touched;
        end
      end
    end
  end

  assign look_live = live_q;
  assign look_slot_kept = kept_slot;

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(rec_wr_valid & pend_valid & look_select));
      assert (!(check_valid & (&cq_valid) & ~chk_read));
      assert (live_mask == (live_q ? (NUM_SLOTS'(1) << kept_slot) : '0));
      assert (release_mask == (rel_q ? (NUM_SLOTS'(1) << rel_slot_q) : '0));
    end
  end

endmodule
