// The carry unit keeps the free list and ages of the carry slots in flops and
// their state records in two macros. A lookup keeps the record it read, takes
// in any later write to the same slot, and stays live only while the slot is
// neither released nor given out again.
module alg_carry
  import alg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [15:0]       carry_age,

  // lookup of a segment's slot
  input  logic              look_valid,
  input  logic [SLOT_W-1:0] look_slot,
  output logic [255:0]      look_record,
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

  output logic              age_drop
);

  logic [NUM_SLOTS-1:0] in_use;
  logic [1:0]           age [NUM_SLOTS];
  logic                 live_q;
  logic [SLOT_W-1:0]    kept_slot;

  // age unit of carry_age x 64 cycles
  logic [21:0] age_count;
  logic        tick;

  assign tick = (carry_age != 16'd0) & (age_count == {carry_age, 6'h3f});

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= 22'd0;
    end else if (tick | (carry_age == 16'd0)) begin
      age_count <= 22'd0;
    end else begin
      age_count <= age_count + 22'd1;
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
  logic                 free_any;
  logic [SLOT_W-1:0]    free_first;

  always_comb begin
    // The slot of a pending lookup is left to the scanner's decision, so the
    // decision never races an age drop.
    for (int i = 0; i < NUM_SLOTS; i++) begin
      old[i] = in_use[i] & (age[i] == 2'd3) & ~(live_q & (kept_slot == SLOT_W'(i)));
    end
    {old_any, old_slot} = first_set(old);
    {free_any, free_first} = first_set(~in_use);
  end

  // Allocations are at least two cycles apart, so a free slot found from the
  // previous cycle's list is never one that was just given out.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_avail <= 1'b0;
      free_slot <= '0;
    end else begin
      free_avail <= free_any & ~alloc;
      free_slot <= free_first;
    end
  end

  assign age_drop = old_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (alloc & (free_slot == SLOT_W'(i))) begin
          in_use[i] <= 1'b1;
        end else if ((release_valid & (release_slot == SLOT_W'(i))) | (old_any & (old_slot == SLOT_W'(i)))) begin
          in_use[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (alloc & (free_slot == SLOT_W'(i))) begin
        age[i] <= 2'd0;
      end else if (tick & in_use[i] & (age[i] != 2'd3)) begin
        age[i] <= age[i] + 2'd1;
      end
    end
  end

  // State macros. A write that meets a lookup waits a cycle; its data stays
  // in the scanner's record register, which changes only at the next carry.
  logic              pend_valid;
  logic [SLOT_W-1:0] pend_slot;
  logic              write_now;
  logic [SLOT_W-1:0] write_slot;
  logic [255:0]      write_data;
  logic [255:0]      state_rdata;
  logic              macro_enable;
  logic [7:0]        macro_addr;

  assign write_now = (pend_valid | rec_wr_valid) & ~look_valid;
  assign write_slot = pend_valid ? pend_slot : rec_wr_slot;
  assign write_data = rec_wr_data;
  assign macro_enable = look_valid | write_now;
  assign macro_addr = {1'b0, look_valid ? look_slot : write_slot};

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

  // kept record of the lookup
  logic              look_read;
  logic              slot_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_read <= 1'b0;
    end else begin
      look_read <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      kept_slot <= look_slot;
    end
  end

  logic kept_hit;
  logic kept_clk;

  assign kept_hit = write_now & (write_slot == kept_slot);

  alg_clock_gate u_kept_gate (
    .clk    (clk),
    .enable (look_read | kept_hit),
    .scan_en(scan_en),
    .gclk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    look_record <= kept_hit ? write_data : state_rdata;
  end

  function automatic logic hits(input logic [SLOT_W-1:0] slot, input logic a, input logic [SLOT_W-1:0] a_slot,
                                input logic r, input logic [SLOT_W-1:0] r_slot, input logic d,
                                input logic [SLOT_W-1:0] d_slot);
    return (a & (a_slot == slot)) | (r & (r_slot == slot)) | (d & (d_slot == slot));
  endfunction

  assign slot_event = hits(kept_slot, alloc, free_slot, release_valid, release_slot, old_any, old_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      live_q <= 1'b0;
    end else if (look_valid) begin
      live_q <= in_use[look_slot]
              & ~hits(look_slot, alloc, free_slot, release_valid, release_slot, old_any, old_slot);
    end else if (slot_event) begin
      live_q <= 1'b0;
    end
  end

  assign look_live = live_q;
  assign look_slot_kept = kept_slot;

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(rec_wr_valid & pend_valid & look_valid));
    end
  end

endmodule
