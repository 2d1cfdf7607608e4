// The flow unit owns the flow table and the context table and clears both
// after reset. A segment's context row is read at its first beat and kept
// until the scanner ends the segment, when the whole row is written back, and
// every write also updates the kept rows of later segments, because the macro
// has no write mask. The delta unit's flow-table port goes through a two-entry
// write buffer that reads of the same flow take their data from.
module alg_flow
  import alg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              run,
  output logic              init_done,

  // beat from ingress
  input  logic              b_valid,
  output logic              f_room,
  input  logic [127:0]      b_data,
  input  logic              b_sop,
  input  logic              b_eop,
  input  logic              b_abort,
  input  logic [3:0]        b_last,
  input  logic [8:0]        b_index,
  input  logic [9:0]        b_flow,
  input  logic              b_dir,
  input  logic              b_proto,
  input  logic [5:0]        b_hdr_len,
  input  logic [7:0]        b_flags,
  input  logic [7:0]        b_base_word,

  // beat to the scanner
  output logic              f_valid,
  output logic [127:0]      f_data,
  output logic              f_sop,
  output logic              f_eop,
  output logic              f_abort,
  output logic [3:0]        f_last,
  output logic [8:0]        f_index,
  output logic [9:0]        f_flow,
  output logic              f_dir,
  output logic              f_proto,
  output logic [5:0]        f_hdr_len,
  output logic [7:0]        f_flags,
  output logic [7:0]        f_base_word,

  // context entries
  output logic              ctx_room,
  input  logic              ctx_read_next,
  input  logic [7:0]        ctx_read_row,
  output logic [7:0]        ctx_now,
  output logic [7:0]        ctx_other,
  input  logic              ctx_wr_valid,
  input  logic [7:0]        ctx_wr_value,

  // flow-table port of the delta unit
  input  logic              fe_rd_valid,
  input  logic [FLOW_W-1:0] fe_rd_flow,
  output logic              fe_rd_data_valid,
  output flow_entry_t       fe_rd_data,
  input  logic              fe_wr_valid,
  input  logic [FLOW_W-1:0] fe_wr_flow,
  input  flow_entry_t       fe_wr_data
);

  // clear after reset
  // The context macro and the flow banks get copies of the clear flag and
  // row, because each drives a wide write bus.
  // Each copy has a block of its own with the keep attribute, because
  // synthesis merges equal flops.
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_ctx;
  logic       clear_bank;
  logic [7:0] clear_row_bank;
  logic       clear_last;

  assign clear_last = clearing & (clear_row == 8'hff);

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hff) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      clear_ctx <= 1'b1;
    end else if (clear_last) begin
      clear_ctx <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      clear_bank <= 1'b1;
    end else if (clear_last) begin
      clear_bank <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      clear_row_bank <= 8'd0;
    end else if (clearing) begin
      clear_row_bank <= clear_row_bank + 8'd1;
    end
  end

  // beat buffer
  // Beats wait in two registers, the first of which is the scanner's input.
  // The ingress sends a beat only while f_room is set, a registered flag that
  // keeps one register free, so the scanner's stall stays off the ingress and
  // off the context read. Each beat carries the queue entry of its segment's
  // context row.
  localparam int BEAT_W = 128 + 1 + 1 + 1 + 4 + 9 + 10 + 1 + 1 + 6 + 8 + 8 + 2;

  logic              f1_valid;
  logic [BEAT_W-1:0] f0_beat;
  logic [BEAT_W-1:0] f1_beat;
  logic [BEAT_W-1:0] b_beat;
  logic              f_pop;
  logic              f1_load;
  logic              f0_take;
  logic              f1_take;
  logic [1:0]        b_entry;
  logic [1:0]        seg_entry;
  logic [1:0]        f_entry;
  logic [1:0]        q_tail_now;

  assign b_entry = b_sop ? q_tail_now : seg_entry;
  assign b_beat = {b_data, b_sop, b_eop, b_abort, b_last, b_index, b_flow, b_dir, b_proto, b_hdr_len, b_flags,
                   b_base_word, b_entry};

  // The registers load whenever they may, and only the valid flags follow
  // b_valid, which comes late from the ingress's room checks. A register
  // that loads with nothing to take holds a beat that no valid flag marks.
  assign f_pop = run & f_valid;
  assign f0_take = run | ~f_valid;
  assign f1_take = f_valid & ~run & ~f1_valid;
  assign f1_load = b_valid & f_valid & ~f_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      f_valid <= 1'b0;
      f1_valid <= 1'b0;
      f_room <= 1'b0;
    end else begin
      f_valid <= f1_valid | b_valid | (f_valid & ~f_pop);
      f1_valid <= (f1_valid & ~f_pop) | f1_load;
      f_room <= ~((f1_valid & ~f_pop) | f1_load);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_sop) begin
      seg_entry <= q_tail_now;
    end
  end

  logic f0_clk;
  logic f1_clk;

  alg_clock_gate u_f_gate (
    .clk    (clk),
    .enable (f0_take),
    .scan_en(scan_en),
    .gclk   (f0_clk)
  );

  alg_clock_gate u_f1_gate (
    .clk    (clk),
    .enable (f1_take),
    .scan_en(scan_en),
    .gclk   (f1_clk)
  );

  always_ff @(posedge f0_clk) begin
    f0_beat <= f1_valid ? f1_beat : b_beat;
  end

  always_ff @(posedge f1_clk) begin
    f1_beat <= b_beat;
  end

  assign {f_data, f_sop, f_eop, f_abort, f_last, f_index, f_flow, f_dir, f_proto, f_hdr_len, f_flags,
          f_base_word, f_entry} = f0_beat;

  // context row queue
  // The head entry also sits in registers of its own, loaded with the
  // entry's next value, so that the end-of-segment write and its merges start
  // from flops rather than from a pick over the queue.
  localparam int QDEPTH = 4;

  logic [7:0]  q_row   [QDEPTH];
  logic [1:0]  q_flow2 [QDEPTH];
  logic        q_dir   [QDEPTH];
  logic        q_syn   [QDEPTH];
  logic [63:0] q_data  [QDEPTH];
  logic [1:0]  q_head;
  logic [1:0]  q_tail;
  logic [2:0]  q_count;

  logic        ctx_read;
  logic        rd_wait;
  logic [7:0]  rd_row;
  logic [1:0]  rd_flow2;
  logic        rd_dir;
  logic        rd_syn;
  logic [63:0] ctx_rdata;

  // A second write that finds one waiting goes first, and the ingress holds
  // its first beat for that cycle.
  logic write_force;

  // Queue room is registered over the reads and writes of this cycle, so
  // only the forced write reaches the ingress's pass decision unregistered.
  logic       ctx_space;
  logic [3:0] ctx_used_next;

  assign ctx_read = b_valid & b_sop & ~b_eop & ~clearing;
  assign ctx_room = ctx_space & ~write_force;
  assign ctx_used_next = {1'b0, q_count} + {3'd0, rd_wait} - {3'd0, ctx_wr_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_wait <= 1'b0;
      ctx_space <= 1'b1;
    end else begin
      rd_wait <= ctx_read;
      ctx_space <= ctx_read ? (ctx_used_next < 4'd3) : (ctx_used_next < 4'd4);
    end
  end

  // used only in the cycle after a read
  always_ff @(posedge clk) begin
    rd_row <= b_flow[9:2];
    rd_flow2 <= b_flow[1:0];
    rd_dir <= b_dir;
    rd_syn <= b_flags[FLAG_SYN] & ~b_flags[FLAG_ACK] & (b_hdr_len >= 6'd20);
  end

  // head entry
  logic [63:0] head_data;
  logic [7:0]  head_addr;
  logic [1:0]  head_flow2;
  logic        head_dir;
  logic        head_syn;
  logic [15:0] head_pair;

  // the waiting context write
  // The waiting flag has copies of its own for the ingress's room, for the
  // two halves of the macro's write, and for the merges of the kept rows,
  // because each group is wide or far from the others.
  logic        pend_valid;
  (* keep *) logic [3:0] pend_copy;
  logic        pend_force;
  logic [1:0]  pend_macro;
  logic        pend_merge;
  logic [7:0]  pend_row;
  logic [1:0]  pend_flow2;
  logic [63:0] pend_data;
  logic [15:0] pend_pair;

  // A waiting write to the same row is not in the kept row yet. Whether it
  // meets the head row is registered with the head, below.
  // The entry select is registered one-hot, in a copy for each half of the
  // row, because it steers the macro's write data.
  logic [63:0] head_row;
  logic        pend_head_pair;
  logic [15:0] head_pair_now;
  (* keep *) logic [7:0] pend_head_hot;

  always_comb begin
    head_row = head_data;
    for (int k = 0; k < 4; k++) begin
      if (pend_head_hot[4*(k/2) + k]) begin
        head_row[16*k +: 16] = pend_data[16*k +: 16];
      end
    end
    head_pair_now = pend_head_pair ? pend_pair : head_pair;
  end

  // A SYN without ACK clears its pair here, at its own write, so that every
  // earlier write is merged into its kept row first and its scanner sees the
  // entries as they were.
  // (entries are selected by constant positions, which every tool reads alike)
  logic [63:0] new_row;
  logic [15:0] new_pair;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (2'(k) == head_flow2) begin
        new_row[16*k +: 16] = new_pair;
      end else begin
        new_row[16*k +: 16] = head_row[16*k +: 16];
      end
    end
    new_pair[7:0] = head_dir ? (head_syn ? 8'h00 : head_pair_now[7:0]) : ctx_wr_value;
    new_pair[15:8] = head_dir ? ctx_wr_value : (head_syn ? 8'h00 : head_pair_now[15:8]);
  end

  // A write waits while a first beat at the ingress head may read the macro,
  // which keeps the ingress's pass decision off the write and its merges. A
  // second write sends the waiting one first, so one waiting write is
  // enough.
  logic        write_now;
  logic        issue_new;
  logic [7:0]  wr_row;
  logic [63:0] wr_data;
  logic [1:0]  wr_flow2;
  logic [15:0] wr_pair;
  logic        write_hold;

  assign write_force = pend_force & ctx_wr_valid;
  assign write_hold = ctx_read_next & ~write_force;
  assign issue_new = ctx_wr_valid & ~pend_valid & ~write_hold & ~clearing;
  // The scanner's write flag comes from far, so it only selects between the
  // two outcomes of the local flags.
  assign write_now = ctx_wr_valid ? (pend_valid | (~ctx_read_next & ~clearing)) : (pend_valid & ~ctx_read_next);
  assign wr_row = pend_macro[0] ? pend_row : head_addr;
  assign wr_data[31:0] = pend_macro[0] ? pend_data[31:0] : new_row[31:0];
  assign wr_data[63:32] = pend_macro[1] ? pend_data[63:32] : new_row[63:32];
  assign wr_flow2 = pend_merge ? pend_flow2 : head_flow2;
  assign wr_pair = pend_merge ? pend_pair : new_pair;

  logic pend_valid_next;

  always_comb begin
    pend_valid_next = pend_valid;
    if (pend_valid & ~write_hold) begin
      pend_valid_next = ctx_wr_valid;
    end else if (ctx_wr_valid & ~issue_new) begin
      pend_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_valid_next;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_pend_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        pend_copy[copy] <= 1'b0;
      end else begin
        pend_copy[copy] <= pend_valid_next;
      end
    end
  end

  assign pend_force = pend_copy[0];
  assign pend_macro = pend_copy[2:1];
  assign pend_merge = pend_copy[3];

  // The waiting write is loaded on every write, since one that goes straight
  // to the macro leaves pend_valid low.
  logic pend_clk;

  alg_clock_gate u_pend_gate (
    .clk    (clk),
    .enable (ctx_wr_valid),
    .scan_en(scan_en),
    .gclk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_row <= head_addr;
    pend_flow2 <= head_flow2;
    pend_data <= new_row;
    pend_pair <= new_pair;
  end

  // A write updates the kept rows when it reaches the macro, which covers rows
  // read while it was waiting, and a write still waiting when the next one is
  // formed goes into that one's row above. The entry of the scanner's segment
  // also takes a write decided in this cycle. Each row is matched against both
  // possible writes, and the waiting flag only picks the result. The row
  // matches are registered a cycle ahead, below.
  function automatic logic [3:0] write_hits(input logic at_pend, input logic at_head, input logic pick_pend,
                                            input logic [1:0] pend_entry, input logic [1:0] head_entry);
    logic [3:0] hits;
    for (int k = 0; k < 4; k++) begin
      hits[k] = pick_pend ? (at_pend & (pend_entry == 2'(k))) : (at_head & (head_entry == 2'(k)));
    end
    return hits;
  endfunction

  function automatic logic [63:0] merge_row(input logic [63:0] row, input logic [3:0] hits, input logic b,
                                            input logic [15:0] pair);
    logic [63:0] out;
    for (int k = 0; k < 4; k++) begin
      out[16*k +: 16] = (b & hits[k]) ? pair : row[16*k +: 16];
    end
    return out;
  endfunction

  // whether each kept row, and the row being pushed, is the waiting write's
  // row or the head's row, and the same for their own pairs
  logic [QDEPTH-1:0] row_pend;
  logic [QDEPTH-1:0] row_head;
  logic [QDEPTH-1:0] pair_pend;
  logic [QDEPTH-1:0] pair_head;
  logic              push_pend;
  logic              push_head;
  logic              push_pair_pend;
  logic              push_pair_head;

  logic        q_push;
  logic        q_pop;
  logic [63:0] push_row;
  logic [3:0]  push_hits;

  assign q_push = rd_wait;
  assign q_pop = ctx_wr_valid;
  assign push_hits = write_hits(push_pend, push_head, pend_merge, pend_flow2, head_flow2);
  assign push_row = merge_row(ctx_rdata, push_hits, write_now, wr_pair);

  always_ff @(posedge clk) begin
    if (reset) begin
      q_head <= 2'd0;
      q_tail <= 2'd0;
      q_count <= 3'd0;
    end else begin
      if (q_push) begin
        q_tail <= q_tail + 2'd1;
      end
      if (q_pop) begin
        q_head <= q_head + 2'd1;
      end
      q_count <= q_count + {2'd0, q_push} - {2'd0, q_pop};
    end
  end

  // Each queue row also keeps its segment's own pair of entries in a register
  // with the same updates, so that the entry does not go through the row mux.
  logic [15:0] q_pair [QDEPTH];
  logic [7:0]  q_row_next   [QDEPTH];
  logic [1:0]  q_flow2_next [QDEPTH];
  logic        q_dir_next   [QDEPTH];
  logic        q_syn_next   [QDEPTH];
  logic [63:0] q_data_next  [QDEPTH];
  logic [15:0] q_pair_next  [QDEPTH];
  logic [3:0]  q_hits       [QDEPTH];
  logic        q_pair_hit   [QDEPTH];
  logic [15:0] push_pair;
  logic        push_pair_hit;

  // hits of the write on every kept row, shared by the updates below and by
  // the head and segment picks
  always_comb begin
    for (int i = 0; i < QDEPTH; i++) begin
      q_hits[i] = write_hits(row_pend[i], row_head[i], pend_merge, pend_flow2, head_flow2);
      q_pair_hit[i] = pend_merge ? pair_pend[i] : pair_head[i];
    end
    push_pair = ctx_rdata[{rd_flow2, 4'b0000} +: 16];
    push_pair_hit = pend_merge ? push_pair_pend : push_pair_head;
  end

  always_comb begin
    for (int i = 0; i < QDEPTH; i++) begin
      if (q_push & (q_tail == 2'(i))) begin
        q_row_next[i] = rd_row;
        q_flow2_next[i] = rd_flow2;
        q_dir_next[i] = rd_dir;
        q_syn_next[i] = rd_syn;
        q_data_next[i] = push_row;
        q_pair_next[i] = push_row[{rd_flow2, 4'b0000} +: 16];
      end else begin
        q_row_next[i] = q_row[i];
        q_flow2_next[i] = q_flow2[i];
        q_dir_next[i] = q_dir[i];
        q_syn_next[i] = q_syn[i];
        q_data_next[i] = merge_row(q_data[i], q_hits[i], write_now, wr_pair);
        q_pair_next[i] = (write_now & q_pair_hit[i]) ? wr_pair : q_pair[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QDEPTH; i++) begin
      q_data[i] <= q_data_next[i];
      q_pair[i] <= q_pair_next[i];
    end
  end

  for (genvar i = 0; i < QDEPTH; i++) begin : g_q_key
    logic       key_clk;
    logic [7:0] row;
    logic [1:0] flow2;
    logic       dir;
    logic       syn;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (q_push & (q_tail == 2'(i))),
      .scan_en(scan_en),
      .gclk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      row <= rd_row;
      flow2 <= rd_flow2;
      dir <= rd_dir;
      syn <= rd_syn;
    end

    assign q_row[i] = row;
    assign q_flow2[i] = flow2;
    assign q_dir[i] = dir;
    assign q_syn[i] = syn;
  end

  // The head and the scanner's entry pick their row before the write is
  // merged, so that the write decision only reaches the last mux.
  logic [1:0]  head_next;
  logic        head_push;
  logic [63:0] head_base;
  logic [3:0]  head_hits;
  logic [15:0] head_pair_base;
  logic        head_pair_hit;

  assign head_next = q_head + {1'b0, q_pop};
  assign head_push = q_push & (q_tail == head_next);
  assign head_base = head_push ? ctx_rdata : q_data[head_next];
  assign head_hits = head_push ? push_hits : q_hits[head_next];
  assign head_pair_base = head_push ? push_pair : q_pair[head_next];
  assign head_pair_hit = head_push ? push_pair_hit : q_pair_hit[head_next];

  logic [7:0] head_row_next;
  logic [1:0] head_flow2_next;

  assign head_row_next = q_row_next[head_next];
  assign head_flow2_next = q_flow2_next[head_next];

  always_ff @(posedge clk) begin
    head_data <= merge_row(head_base, head_hits, write_now, wr_pair);
    head_addr <= head_row_next;
    head_flow2 <= head_flow2_next;
    head_dir <= q_dir_next[head_next];
    head_syn <= q_syn_next[head_next];
    head_pair <= (write_now & head_pair_hit) ? wr_pair : head_pair_base;
  end

  logic [7:0] pend_row_next;
  logic [1:0] pend_flow2_next;
  logic       pend_row_meets;

  assign pend_row_next = ctx_wr_valid ? head_addr : pend_row;
  assign pend_flow2_next = ctx_wr_valid ? head_flow2 : pend_flow2;
  assign pend_row_meets = pend_valid_next & (pend_row_next == head_row_next);

  logic [3:0] pend_head_hot_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pend_head_hot_next[k] = pend_row_meets & (pend_flow2_next == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_head_pair <= 1'b0;
    end else begin
      pend_head_pair <= pend_row_meets & (pend_flow2_next == head_flow2_next);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_pend_head_hot
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        pend_head_hot[4*copy +: 4] <= 4'd0;
      end else begin
        pend_head_hot[4*copy +: 4] <= pend_head_hot_next;
      end
    end
  end

  // row matches of the next cycle
  // The pushed row of the next cycle is the flow of this cycle's beat, since
  // the read registers load every cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QDEPTH; i++) begin
      row_pend[i] <= q_row_next[i] == pend_row_next;
      row_head[i] <= q_row_next[i] == head_row_next;
      pair_pend[i] <= {q_row_next[i], q_flow2_next[i]} == {pend_row_next, pend_flow2_next};
      pair_head[i] <= {q_row_next[i], q_flow2_next[i]} == {head_row_next, head_flow2_next};
    end
    push_pend <= b_flow[9:2] == pend_row_next;
    push_head <= b_flow[9:2] == head_row_next;
    push_pair_pend <= b_flow == {pend_row_next, pend_flow2_next};
    push_pair_head <= b_flow == {head_row_next, head_flow2_next};
  end

  // entry of the scanner's segment, with writes not yet in its kept row
  // The queue entry of the beat at the scanner's input is also copied into
  // registers a cycle ahead, for the entry that this beat or the one loaded
  // behind it will have, so that the scanner's context lookup starts from
  // flops.
  logic        seg_dir;
  logic [15:0] seg_kept;
  logic [15:0] seg_pair;
  logic [1:0]  load_entry;

  assign q_tail_now = q_tail;
  assign load_entry = f1_valid ? f1_beat[1:0] : b_entry;

  // Both picks, for the beat that loads and for the beat that stays, are
  // formed in full, and the scanner's run only selects between them, because
  // it comes late.
  logic [7:0]  pick_row [2];
  logic [1:0]  pick_flow2 [2];
  logic        pick_dir [2];
  logic [15:0] pick_kept [2];
  logic        pick_pend [2];
  logic        pick_head [2];
  logic        seg_pend;
  logic        seg_head;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic [1:0]  entry;
      logic        pushed;
      logic [15:0] base;
      logic        hit;
      entry = (side == 0) ? load_entry : f_entry;
      pushed = q_push & (q_tail == entry);
      base = pushed ? push_pair : q_pair[entry];
      hit = pushed ? push_pair_hit : q_pair_hit[entry];
      pick_row[side] = q_row_next[entry];
      pick_flow2[side] = q_flow2_next[entry];
      pick_dir[side] = q_dir_next[entry];
      pick_kept[side] = (write_now & hit) ? wr_pair : base;
      pick_pend[side] = pend_valid_next & (pend_row_next == pick_row[side]) & (pend_flow2_next == pick_flow2[side]);
      pick_head[side] = (head_row_next == pick_row[side]) & (head_flow2_next == pick_flow2[side]);
    end
  end

  // Both sides are registered and the registered run picks after the flops,
  // because synthesis would otherwise share the pick logic and put run
  // ahead of it.
  logic [15:0] side_kept [2];
  logic        side_dir [2];
  logic        side_pend [2];
  logic        side_head [2];
  logic        took;

  always_ff @(posedge clk) begin
    side_kept <= pick_kept;
    side_dir <= pick_dir;
  end

  // whether the waiting write and the head meet the segment's pair, a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      side_pend[0] <= 1'b0;
      side_pend[1] <= 1'b0;
      side_head[0] <= 1'b0;
      side_head[1] <= 1'b0;
      took <= 1'b0;
    end else begin
      side_pend <= pick_pend;
      side_head <= pick_head;
      took <= f0_take;
    end
  end

  assign seg_kept = took ? side_kept[0] : side_kept[1];
  assign seg_dir = took ? side_dir[0] : side_dir[1];
  assign seg_pend = took ? side_pend[0] : side_pend[1];
  assign seg_head = took ? side_head[0] : side_head[1];

  always_comb begin
    seg_pair = seg_kept;
    if (seg_pend) begin
      seg_pair = pend_pair;
    end
    if (ctx_wr_valid & seg_head) begin
      seg_pair = new_pair;
    end
    ctx_now = seg_dir ? seg_pair[15:8] : seg_pair[7:0];
    ctx_other = seg_dir ? seg_pair[7:0] : seg_pair[15:8];
  end

  // context macro
  logic        ctx_enable;
  logic        ctx_write;
  logic [7:0]  ctx_addr;
  logic [63:0] ctx_wdata;

  // The macro reads whenever a first beat waits at the ingress head, and
  // the data counts only after the beat has passed, so the enable stays off
  // the pass decision.
  assign ctx_write = clear_ctx | write_now;
  assign ctx_enable = clear_ctx | ctx_read_next | write_now;
  assign ctx_addr = clear_ctx ? clear_row : (write_hold ? ctx_read_row : wr_row);
  assign ctx_wdata = clear_ctx ? 64'd0 : wr_data;

  alg_sram_256x64 ctx_ram (
    .clk   (clk),
    .enable(ctx_enable),
    .write (ctx_write),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  // flow-table write buffer
  logic              wb_valid [2];
  logic [FLOW_W-1:0] wb_flow  [2];
  flow_entry_t       wb_data  [2];
  logic              drain;
  logic [1:0]        rd_bank;
  logic [1:0]        drain_bank;

  assign rd_bank = fe_rd_flow[1:0];
  assign drain_bank = wb_flow[0][1:0];
  assign drain = wb_valid[0] & ~(fe_rd_valid & (rd_bank == drain_bank)) & ~clear_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid[0] <= 1'b0;
      wb_valid[1] <= 1'b0;
    end else begin
      if (drain) begin
        wb_valid[0] <= wb_valid[1] | fe_wr_valid;
        wb_valid[1] <= wb_valid[1] & fe_wr_valid;
      end else begin
        wb_valid[0] <= wb_valid[0] | fe_wr_valid;
        wb_valid[1] <= wb_valid[1] | (wb_valid[0] & fe_wr_valid);
      end
    end
  end

  logic wb0_clk;
  logic wb1_clk;

  alg_clock_gate u_wb0_gate (
    .clk    (clk),
    .enable (drain | (fe_wr_valid & ~wb_valid[0])),
    .scan_en(scan_en),
    .gclk   (wb0_clk)
  );

  alg_clock_gate u_wb1_gate (
    .clk    (clk),
    .enable ((drain & wb_valid[1]) | (~drain & fe_wr_valid & wb_valid[0])),
    .scan_en(scan_en),
    .gclk   (wb1_clk)
  );

  logic [FLOW_W-1:0] wb_flow0;
  logic [FLOW_W-1:0] wb_flow1;
  flow_entry_t       wb_data0;
  flow_entry_t       wb_data1;

  always_ff @(posedge wb0_clk) begin
    wb_flow0 <= (drain & wb_valid[1]) ? wb_flow1 : fe_wr_flow;
    wb_data0 <= (drain & wb_valid[1]) ? wb_data1 : fe_wr_data;
  end

  always_ff @(posedge wb1_clk) begin
    wb_flow1 <= fe_wr_flow;
    wb_data1 <= fe_wr_data;
  end

  assign wb_flow[0] = wb_flow0;
  assign wb_flow[1] = wb_flow1;
  assign wb_data[0] = wb_data0;
  assign wb_data[1] = wb_data1;

  // The delta unit writes at most every other cycle and context writes come
  // once a segment, so neither buffer can overflow.
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(fe_wr_valid & wb_valid[1] & ~drain));
      assert (!(ctx_wr_valid & pend_valid & ctx_read));
    end
    if (~reset & init_done) begin
      assert (ctx_space == (({1'b0, q_count} + {3'd0, rd_wait}) < 4'd4));
      assert (!ctx_read | ctx_read_next);
      assert (write_now == ((pend_valid & ~write_hold) | issue_new));
      for (int i = 0; i < QDEPTH; i++) begin
        assert (row_pend[i] == (q_row[i] == pend_row));
        assert (row_head[i] == (q_row[i] == head_addr));
        assert (pair_pend[i] == ({q_row[i], q_flow2[i]} == {pend_row, pend_flow2}));
        assert (pair_head[i] == ({q_row[i], q_flow2[i]} == {head_addr, head_flow2}));
      end
      assert (push_pend == (rd_row == pend_row));
      assert (push_head == (rd_row == head_addr));
      assert (push_pair_pend == ({rd_row, rd_flow2} == {pend_row, pend_flow2}));
      assert (push_pair_head == ({rd_row, rd_flow2} == {head_addr, head_flow2}));
    end
  end

  // forwarding from the buffer as it stood when the read was issued
  // The read select is one-hot over the buffer and the four banks, in a copy
  // for each quarter of the entry, because it steers a 128-bit mux.
  localparam int READ_COPIES = 4;
  localparam int READ_PART = 128 / READ_COPIES;

  flow_entry_t       fwd_data;
  logic              rd_issued;
  logic              fwd_hit_next;
  logic [4:0]        read_pick_next;
  (* keep *) logic [5*READ_COPIES-1:0] read_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_issued <= 1'b0;
      fe_rd_data_valid <= 1'b0;
    end else begin
      rd_issued <= fe_rd_valid;
      fe_rd_data_valid <= rd_issued;
    end
  end

  logic fwd_clk;

  alg_clock_gate u_fwd_gate (
    .clk    (clk),
    .enable (fe_rd_valid),
    .scan_en(scan_en),
    .gclk   (fwd_clk)
  );

  assign fwd_hit_next = (wb_valid[1] & (wb_flow[1] == fe_rd_flow)) | (wb_valid[0] & (wb_flow[0] == fe_rd_flow));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pick_next[i] = ~fwd_hit_next & (rd_bank == 2'(i));
    end
    read_pick_next[4] = fwd_hit_next;
  end

  always_ff @(posedge fwd_clk) begin
    fwd_data <= (wb_valid[1] & (wb_flow[1] == fe_rd_flow)) ? wb_data[1] : wb_data[0];
  end

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_pick
    (* keep *) always_ff @(posedge fwd_clk) begin
      read_pick[5*copy +: 5] <= read_pick_next;
    end
  end

  // banks
  logic [127:0] bank_rdata [4];
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_addr [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank_write[i] = clear_bank | (drain & (drain_bank == 2'(i)));
      bank_enable[i] = bank_write[i] | (fe_rd_valid & (rd_bank == 2'(i)) & ~clear_bank);
      if (clear_bank) begin
        bank_addr[i] = clear_row_bank;
      end else if (fe_rd_valid & (rd_bank == 2'(i))) begin
        bank_addr[i] = fe_rd_flow[9:2];
      end else begin
        bank_addr[i] = wb_flow[0][9:2];
      end
    end
  end

  logic [127:0] bank_wdata;

  assign bank_wdata = clear_bank ? 128'd0 : wb_data[0];

  alg_sram_256x128 flow_bank0 (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  alg_sram_256x128 flow_bank1 (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  alg_sram_256x128 flow_bank2 (
    .clk   (clk),
    .enable(bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  alg_sram_256x128 flow_bank3 (
    .clk   (clk),
    .enable(bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  logic out_clk;

  alg_clock_gate u_out_gate (
    .clk    (clk),
    .enable (rd_issued),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  logic [127:0] fwd_word;
  logic [127:0] read_word;

  assign fwd_word = fwd_data;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      read_word[b] = (read_pick[5*(b / READ_PART) + 4] & fwd_word[b])
                   | (read_pick[5*(b / READ_PART) + 0] & bank_rdata[0][b])
                   | (read_pick[5*(b / READ_PART) + 1] & bank_rdata[1][b])
                   | (read_pick[5*(b / READ_PART) + 2] & bank_rdata[2][b])
                   | (read_pick[5*(b / READ_PART) + 3] & bank_rdata[3][b]);
    end
  end

  always_ff @(posedge out_clk) begin
    fe_rd_data <= flow_entry_t'(read_word);
  end

endmodule
