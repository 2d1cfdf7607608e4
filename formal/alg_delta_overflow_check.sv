// Delta unit and register block against the flow-entry rules, with a flow table that starts from any entry
module alg_delta_overflow_check
  import alg_pkg::*;
#(
  parameter int SEGMENTS = 2,
  parameter int FIELDS = 2,
  parameter int READ_CYCLE = 20,
  parameter bit RETRANSMISSIONS = 1'b0,
  // segments before their boundary keep the delta before it plus their change inside 20 bits
  parameter bit BEFORE_INSIDE = 1'b0,
  // cycles between a descriptor's take and the offer of the next one
  parameter int GAP = 0,
  // bypass sources that the run must reach (bit 0 the write in stage 3, bit 1 the write on its way to the
  // flow unit, bit 2 the same write a cycle later)
  parameter bit [2:0] BYPASSES = 3'b000,
  // converters may hold back their offers up to this cycle
  parameter int HOLD_END = 0
)
(
  input logic                clk,
  input logic [NUM_CONV-1:0] hold
);

  localparam int RECORDS = SEGMENTS * FIELDS;
  localparam int RECORD_W = $clog2(RECORDS + 1);
  localparam int SEGMENT_W = $clog2(SEGMENTS + 1);
  localparam int TURN_W = (NUM_CONV > 1) ? $clog2(NUM_CONV) : 1;
  localparam logic signed [31:0] DELTA_MAX = 32'sd524287;
  localparam logic signed [31:0] DELTA_MIN = -32'sd524288;
  localparam logic signed [31:0] CHANGE_MAX = 32'sd2047;
  localparam logic signed [31:0] CHANGE_MIN = -32'sd2048;

  // reset
  logic [5:0] cycles = 6'd0;
  logic       reset;
  logic       running;

  always_ff @(posedge clk) begin
    if (cycles != 6'd63) begin
      cycles <= cycles + 6'd1;
    end
  end

  // The delta unit registers its reset once more, so traffic starts a cycle after that.
  assign reset = cycles < 6'd2;
  assign running = cycles >= 6'd3;

  // Free choices of the run. Registers without a reset start from any value, and these keep theirs.
  seg_desc_t [SEGMENTS-1:0]  descriptor_choice;
  edit_meta_t [RECORDS-1:0]  record_choice;
  logic [1:0][FLOW_W-1:0]    flow_id;
  flow_entry_t [1:0]         table_start;

  always_ff @(posedge clk) begin
    descriptor_choice <= descriptor_choice;
    record_choice <= record_choice;
    flow_id <= flow_id;
    table_start <= table_start;
  end

  function automatic logic syn_without_ack(input seg_desc_t desc);
    return desc.flags[FLAG_SYN] && !desc.flags[FLAG_ACK];
  endfunction

  function automatic logic pinhole_kind(input field_kind_e kind);
    return (kind == KIND_PORT) || (kind == KIND_EPRT) || (kind == KIND_PASV) || (kind == KIND_EPSV) ||
           (kind == KIND_SDP_M);
  endfunction

  function automatic logic flow_slot(input logic [FLOW_W-1:0] flow, input logic [1:0][FLOW_W-1:0] ids);
    return flow == ids[1];
  endfunction

  function automatic logic signed [7:0] record_delta(input edit_meta_t record);
    return record.changed ? 8'(signed'({3'b000, record.new_len})) - 8'(signed'({3'b000, record.old_len})) : 8'sd0;
  endfunction

  // Segments are well formed, have no Content-Length, no carried tail and at most FIELDS records, and
  // use two flows. A
  // start entry half is one that the rules can leave: all zero, or a change that is not zero with the
  // delta before the boundary inside 20 bits, because that was the delta after it once.
  always_comb begin
    assume (flow_id[0] != flow_id[1]);
    for (int slot = 0; slot < 2; slot++) begin
      for (int half = 0; half < 2; half++) begin
        flow_half_t start_half;
        logic signed [31:0] delta_before;
        start_half = half ? table_start[slot].dir1 : table_start[slot].dir0;
        delta_before = 32'(start_half.delta_after) - 32'(start_half.change);
        assume ((start_half == '0) ||
                ((start_half.change != 12'sd0) && (delta_before <= DELTA_MAX) && (delta_before >= DELTA_MIN)));
      end
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      assume ((descriptor_choice[k].flow == flow_id[0]) || (descriptor_choice[k].flow == flow_id[1]));
      assume (!descriptor_choice[k].malformed && !descriptor_choice[k].oversize);
      assume (!descriptor_choice[k].cl_valid);
      assume (descriptor_choice[k].num_fields <= FCNT_W'(FIELDS));
      assume (descriptor_choice[k].first_cancel <= descriptor_choice[k].num_fields);
      assume (!descriptor_choice[k].tail_in && !descriptor_choice[k].tail_out);
      assume (!syn_without_ack(descriptor_choice[k]) || (descriptor_choice[k].num_fields == '0));
    end
    for (int record = 0; record < RECORDS; record++) begin
      assume (record_choice[record].old_len >= FLEN_W'(1) && record_choice[record].old_len <= FLEN_W'(FIELD_BYTES));
      assume (record_choice[record].new_len >= FLEN_W'(1) && record_choice[record].new_len <= FLEN_W'(FIELD_BYTES));
    end
  end

  // records of each segment
  logic [RECORD_W-1:0] record_start [SEGMENTS+1];

  always_comb begin
    record_start[0] = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      record_start[k+1] = record_start[k] + RECORD_W'(descriptor_choice[k].num_fields);
    end
  end

  // Descriptors come in order, each GAP cycles after the unit takes the one before.
  logic [3:0] gap_left;

  logic                 sd_valid;
  logic                 sd_ready;
  seg_desc_t            sd;
  logic [SEGMENT_W-1:0] descriptors_sent;
  logic [SEGMENT_W-1:0] descriptor_index;

  assign descriptor_index = (descriptors_sent < SEGMENT_W'(SEGMENTS)) ? descriptors_sent : '0;
  assign sd_valid = running && (descriptors_sent < SEGMENT_W'(SEGMENTS)) && (gap_left == 4'd0);
  assign sd = descriptor_choice[descriptor_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptors_sent <= '0;
    end else if (sd_valid && sd_ready) begin
      descriptors_sent <= descriptors_sent + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_left <= 4'd0;
    end else if (sd_valid && sd_ready) begin
      gap_left <= 4'(GAP);
    end else if (gap_left != 4'd0) begin
      gap_left <= gap_left - 4'd1;
    end
  end

  // Edit summaries come in field order from the converters in turn. Up to HOLD_END a free choice in each
  // cycle can hold back the start of a converter's offer, which then stays until the unit takes it, so a
  // record can come after its descriptor. Later offers start as soon as the record exists.
  logic [NUM_CONV-1:0] em_valid;
  logic [NUM_CONV-1:0] em_open;
  logic [NUM_CONV-1:0] em_ready;
  edit_meta_t          em [NUM_CONV];
  logic [RECORD_W-1:0] records_taken;
  logic [RECORD_W-1:0] next_record [NUM_CONV];
  logic [TURN_W-1:0]   turn;
  logic [NUM_CONV-1:0] taken;

  always_comb begin
    for (int c = 0; c < NUM_CONV; c++) begin
      next_record[c] = records_taken + RECORD_W'((TURN_W'(c) >= turn) ? TURN_W'(c) - turn
                                                                       : TURN_W'(c + NUM_CONV) - turn);
      em_valid[c] = running && (next_record[c] < record_start[SEGMENTS]) &&
                    !((cycles < 6'(HOLD_END)) && hold[c] && !em_open[c]);
      em[c] = record_choice[(next_record[c] < RECORD_W'(RECORDS)) ? next_record[c] : '0];
    end
  end

  assign taken = em_valid & em_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      em_open <= '0;
    end else begin
      em_open <= em_valid & ~em_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      records_taken <= '0;
      turn <= '0;
    end else if (taken != '0) begin
      records_taken <= records_taken + 1'b1;
      turn <= (turn == TURN_W'(NUM_CONV - 1)) ? '0 : turn + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($countones(taken) <= 1);
      for (int c = 0; c < NUM_CONV; c++) begin
        if (taken[c]) begin
          assert (TURN_W'(c) == turn);
        end
      end
    end
  end

  // Flow table of the two flows. A read returns the entry two cycles later, with every write made before
  // the read's cycle, and writes in flight are the unit's own to forward.
  logic              fe_rd_valid;
  logic [FLOW_W-1:0] fe_rd_flow;
  logic              fe_rd_data_valid;
  flow_entry_t       fe_rd_data;
  logic              fe_wr_valid;
  logic [FLOW_W-1:0] fe_wr_flow;
  flow_entry_t       fe_wr_data;
  flow_entry_t       table_entry [2];
  flow_entry_t       read_first;
  logic              read_first_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_entry[0] <= table_start[0];
      table_entry[1] <= table_start[1];
      read_first_valid <= 1'b0;
      fe_rd_data_valid <= 1'b0;
    end else begin
      if (fe_wr_valid) begin
        table_entry[flow_slot(fe_wr_flow, flow_id)] <= fe_wr_data;
      end
      read_first_valid <= fe_rd_valid;
      fe_rd_data_valid <= read_first_valid;
    end
    read_first <= table_entry[flow_slot(fe_rd_flow, flow_id)];
    fe_rd_data <= read_first;
  end

  // units under check
  logic        fin_valid;
  fin_t        fin;
  logic        pinhole_valid;
  pinhole_t    pinhole;
  logic [4:0]  field_rewritten;
  logic [4:0]  field_unchanged;
  logic        delta_overflow;

  alg_delta u_delta (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd              (sd),
    .sd_cl_due       (1'b0),
    .em_valid        (em_valid),
    .em_ready        (em_ready),
    .em              (em),
    .fe_rd_valid     (fe_rd_valid),
    .fe_rd_flow      (fe_rd_flow),
    .fe_rd_data_valid(fe_rd_data_valid),
    .fe_rd_data      (fe_rd_data),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_flow      (fe_wr_flow),
    .fe_wr_data      (fe_wr_data),
    .fin_valid       (fin_valid),
    .fin_ready       (1'b1),
    .fin             (fin),
    .fin_oversize    (),
    .fin_text_sum    (),
    .pinhole_valid   (pinhole_valid),
    .pinhole_ready   (1'b1),
    .pinhole         (pinhole),
    .field_rewritten (field_rewritten),
    .field_unchanged (field_unchanged),
    .delta_overflow  (delta_overflow)
  );

  alg_events_t events;
  logic        reg_req;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  always_comb begin
    events = '0;
    events.field_rewritten = field_rewritten;
    events.field_unchanged = field_unchanged;
    events.delta_overflow = delta_overflow;
  end

  assign reg_req = cycles == 6'(READ_CYCLE);

  alg_regs u_regs (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .reg_req  (reg_req),
    .reg_write(1'b0),
    .reg_addr (12'h064),
    .reg_wdata(32'd0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .init_done(1'b1),
    .events   (events),
    .cfg      ()
  );

  // issue order: a segment is checked in the cycle in which its stage 3 results leave
  logic [SEGMENT_W-1:0] issued;
  logic [3:0]           check_pipe;
  logic [SEGMENT_W-1:0] check_pipe_segment [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      check_pipe <= '0;
    end else begin
      if (fe_rd_valid) begin
        issued <= issued + 1'b1;
      end
      check_pipe <= {check_pipe[2:0], fe_rd_valid};
    end
    check_pipe_segment[0] <= issued;
    for (int stage = 1; stage < 4; stage++) begin
      check_pipe_segment[stage] <= check_pipe_segment[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && fe_rd_valid) begin
      assert (issued < SEGMENT_W'(SEGMENTS));
      assert (fe_rd_flow == descriptor_choice[(issued < SEGMENT_W'(SEGMENTS)) ? issued : '0].flow);
    end
  end

  // reference: the flow entries as the rules leave them after every segment checked so far
  flow_entry_t model_entry [2];

  logic                 check_now;
  logic [SEGMENT_W-1:0] check_segment;
  seg_desc_t            desc;
  logic                 desc_slot;
  flow_half_t           own;
  flow_half_t           other;
  logic                 syn_clear;
  logic [31:0]          start;
  logic                 after;
  logic signed [31:0]   total;
  logic [4:0]           changed_count;
  logic signed [31:0]   new_after;
  logic                 overflow;
  logic                 write_expected;
  logic                 edits_on;
  flow_entry_t          entry_expected;
  logic [31:0]          seq_expected;
  logic [31:0]          ack_expected;
  logic [OFS_W-1:0]     length_expected;
  logic [4:0]           rewritten_expected;
  logic [4:0]           unchanged_expected;

  assign check_now = check_pipe[3];
  assign check_segment = (check_pipe_segment[3] < SEGMENT_W'(SEGMENTS)) ? check_pipe_segment[3] : '0;

  always_comb begin
    logic [31:0] before_other;
    logic [31:0] ack_moved;
    logic        after_other;
    flow_half_t  written;

    desc = descriptor_choice[check_segment];
    desc_slot = flow_slot(desc.flow, flow_id);
    own = desc.dir ? model_entry[desc_slot].dir1 : model_entry[desc_slot].dir0;
    other = desc.dir ? model_entry[desc_slot].dir0 : model_entry[desc_slot].dir1;
    syn_clear = syn_without_ack(desc);

    // A SYN without ACK is rewritten against the cleared entry.
    if (syn_clear) begin
      own = '0;
      other = '0;
    end

    // A carried tail moves the segment back, and the boundary test uses the moved-back number.
    start = desc.seq - (desc.tail_in ? 32'(desc.tail_in_len) : 32'd0);
    after = (own.change == 12'sd0) || (start >= own.boundary);

    total = 32'sd0;
    changed_count = 5'd0;
    for (int field = 0; field < FIELDS; field++) begin
      logic [RECORD_W-1:0] record;
      record = record_start[check_segment] + RECORD_W'(field);
      if (5'(field) < 5'(desc.first_cancel) && record < RECORD_W'(RECORDS)) begin
        total = total + 32'(record_delta(record_choice[record]));
        changed_count = changed_count + 5'(record_choice[record].changed);
      end
    end

    new_after = 32'(own.delta_after) + total;
    overflow = !syn_clear && after && (total != 32'sd0) &&
               ((new_after > DELTA_MAX) || (new_after < DELTA_MIN) || (total > CHANGE_MAX) || (total < CHANGE_MIN));
    write_expected = syn_clear || (after && (total != 32'sd0) && !overflow);
    edits_on = !overflow;

    written.boundary = start + 32'd1;
    written.delta_after = new_after[19:0];
    written.change = total[11:0];
    entry_expected = model_entry[desc_slot];
    if (desc.dir) begin
      entry_expected.dir1 = written;
    end else begin
      entry_expected.dir0 = written;
    end
    if (syn_clear) begin
      entry_expected = '0;
    end

    seq_expected = start + 32'(own.delta_after) - (after ? 32'd0 : 32'(own.change));
    before_other = 32'(other.delta_after) - 32'(other.change);
    ack_moved = desc.ack - before_other;
    after_other = (other.change == 12'sd0) || (ack_moved >= other.boundary);
    ack_expected = desc.ack;
    if (desc.flags[FLAG_ACK]) begin
      ack_expected = after_other ? desc.ack - 32'(other.delta_after) : ack_moved;
    end

    length_expected = desc.in_len + (desc.tail_in ? OFS_W'(desc.tail_in_len) : '0)
                      - (desc.tail_out ? OFS_W'(desc.tail_out_len) : '0) + (edits_on ? OFS_W'(total) : '0);
    rewritten_expected = edits_on ? changed_count : 5'd0;
    unchanged_expected = 5'(desc.num_fields) - rewritten_expected;
  end

  // Without RETRANSMISSIONS, every segment with a length change lies after its boundary.
  always_comb begin
    logic signed [31:0] new_before;
    new_before = 32'(own.delta_after) - 32'(own.change) + total;
    if (!RETRANSMISSIONS && !reset && check_now) begin
      assume (after || (total == 32'sd0));
    end
    if (BEFORE_INSIDE && !reset && check_now && !after) begin
      assume ((new_before <= DELTA_MAX) && (new_before >= DELTA_MIN));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      model_entry[0] <= table_start[0];
      model_entry[1] <= table_start[1];
    end else if (check_now && write_expected) begin
      model_entry[desc_slot] <= entry_expected;
    end
  end

  // the rule at the unit's outputs
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (check_now) begin
        assert (delta_overflow == overflow);
        assert (fe_wr_valid == write_expected);
        if (write_expected) begin
          assert (fe_wr_flow == desc.flow);
          assert (fe_wr_data == entry_expected);
        end
        assert (field_rewritten == rewritten_expected);
        assert (field_unchanged == unchanged_expected);
      end else begin
        assert (!delta_overflow);
        assert (!fe_wr_valid);
        assert (field_rewritten == 5'd0);
        assert (field_unchanged == 5'd0);
      end
    end
  end

  // With egress always ready, a segment leaves the finalized queue in the cycle of its check.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (fin_valid == check_now);
      if (check_now) begin
        assert (fin.flow == desc.flow);
        assert (fin.dir == desc.dir);
        assert (fin.edits_on == edits_on);
        assert (fin.out_len == length_expected);
        assert (fin.seq == seq_expected);
        assert (fin.ack == ack_expected);
      end
    end
  end

  // Pinhole messages of rewritten fields, in field order. A segment left unedited sends none.
  pinhole_t            message_expected [RECORDS];
  logic [RECORD_W-1:0] messages_due;
  logic [RECORD_W-1:0] messages_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      messages_due <= '0;
      messages_sent <= '0;
    end else begin
      if (check_now && edits_on) begin
        logic [RECORD_W-1:0] position;
        position = messages_due;
        for (int field = 0; field < FIELDS; field++) begin
          logic [RECORD_W-1:0] record;
          record = record_start[check_segment] + RECORD_W'(field);
          if (5'(field) < 5'(desc.first_cancel) && record < RECORD_W'(RECORDS) &&
              record_choice[record].changed && pinhole_kind(record_choice[record].kind)) begin
            message_expected[position] <= '{flow: desc.flow, dir: desc.dir, kind: record_choice[record].kind,
                                            addr: record_choice[record].addr, port: record_choice[record].port};
            position = position + 1'b1;
          end
        end
        messages_due <= position;
      end
      if (pinhole_valid) begin
        messages_sent <= messages_sent + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && pinhole_valid) begin
      assert (messages_sent < messages_due);
      assert (pinhole == message_expected[(messages_sent < RECORD_W'(RECORDS)) ? messages_sent : '0]);
    end
  end

  // Every segment is checked two cycles before the counter read, so the depth covers them all.
  logic [SEGMENT_W-1:0] checked;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= '0;
    end else if (check_now) begin
      checked <= checked + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cycles == 6'(READ_CYCLE - 2)) begin
      assert (checked == SEGMENT_W'(SEGMENTS));
    end
  end

  // The run ends two cycles after the counter read, with every segment, record and message handed over
  // and the unit idle. The quiet task shows that an idle unit that is offered nothing stays idle with
  // its outputs low, so the assertions above hold in every later cycle too.
  logic unit_idle;

`include "alg_delta_idle.svh"

  always_ff @(posedge clk) begin
    if (cycles == 6'(READ_CYCLE + 2)) begin
      assert (descriptors_sent == SEGMENT_W'(SEGMENTS));
      assert (records_taken == record_start[SEGMENTS]);
      assert (check_pipe == '0);
      assert (messages_sent == messages_due);
      assert (unit_idle);
    end
  end

  // DELTA_OVERFLOWS, read once in READ_CYCLE, counts the overflows of the cycles up to two before.
  logic [31:0] overflows_expected;
  logic [31:0] overflows_seen;
  logic [31:0] read_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflows_expected <= 32'd0;
      overflows_seen <= 32'd0;
    end else begin
      overflows_seen <= overflows_expected;
      if (check_now && overflow) begin
        overflows_expected <= overflows_expected + 32'd1;
      end
    end
    if (reg_req && !reg_ack) begin
      read_expected <= overflows_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (cycles == 6'(READ_CYCLE + 1)) begin
      assert (reg_ack);
      assert (!reg_error);
      assert (reg_rdata == read_expected);
    end
  end

  // reachability
  logic              previous_wrote;
  logic [FLOW_W-1:0] previous_flow;
  logic              previous_dir;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_wrote <= 1'b0;
    end else if (check_now) begin
      previous_wrote <= write_expected && !syn_clear;
      previous_flow <= desc.flow;
      previous_dir <= desc.dir;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      cover (check_now && overflow && new_after > DELTA_MAX);
      cover (check_now && overflow && new_after < DELTA_MIN);
      cover (check_now && write_expected && !syn_clear && new_after == DELTA_MAX);
      cover (check_now && write_expected && !syn_clear && new_after == DELTA_MIN);
      cover (cycles == 6'(READ_CYCLE + 1) && reg_rdata != 32'd0);
      cover (check_now && check_pipe_segment[3] == SEGMENT_W'(SEGMENTS - 1));
      if (RETRANSMISSIONS) begin
        cover (check_now && !after && total != 32'sd0);
      end
      // A segment right behind a write of its own flow and direction takes the entry from the bypass.
      if (SEGMENTS > 1) begin
        cover (check_now && previous_wrote && desc.flow == previous_flow && desc.dir == previous_dir && overflow);
      end
      if (BYPASSES[0]) begin
        cover (u_delta.stage1_valid && u_delta.stage3_write && u_delta.stage3_flow == u_delta.stage1_flow);
      end
      if (BYPASSES[1]) begin
        cover (u_delta.stage1_valid && u_delta.fe_wr_valid && u_delta.fe_wr_flow == u_delta.stage1_flow);
      end
      if (BYPASSES[2]) begin
        cover (u_delta.stage1_valid && !u_delta.stage3_write && !u_delta.fe_wr_valid && u_delta.write1_valid &&
               u_delta.write1_flow == u_delta.stage1_flow);
      end
      if (HOLD_END > 0) begin
        cover (descriptors_sent != '0 && records_taken < record_start[1]);
      end
      // With three segments the read can meet two writes of its flow, and the younger one must win.
      if (SEGMENTS > 2) begin
        cover (u_delta.stage1_valid && u_delta.stage3_write && u_delta.stage3_flow == u_delta.stage1_flow &&
               u_delta.write1_valid && u_delta.write1_flow == u_delta.stage1_flow);
      end
    end
  end

endmodule
