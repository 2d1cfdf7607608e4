// Front group: ingress, flow unit, scanner and field dispatch
module alg_front
  import alg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  alg_config_t         cfg,
  output logic                init_done,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [127:0]        in_data,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic [3:0]          in_bytes,
  input  logic [9:0]          in_flow,
  input  logic                in_dir,
  input  logic                in_proto,

  input  logic                stg_write_slot,
  output logic                stg_wr_valid,
  output logic [7:0]          stg_wr_addr,
  output logic [255:0]        stg_wr_data,
  output logic [8:0]          stg_wr_ptr,
  input  logic [8:0]          stg_rd_ptr,

  input  logic                fe_rd_valid,
  input  logic [FLOW_W-1:0]   fe_rd_flow,
  output logic                fe_rd_data_valid,
  output flow_entry_t         fe_rd_data,
  input  logic                fe_wr_valid,
  input  logic [FLOW_W-1:0]   fe_wr_flow,
  input  flow_entry_t         fe_wr_data,

  output logic [NUM_CONV-1:0] fr_valid,
  input  logic [NUM_CONV-1:0] fr_ready,
  output field_rec_t          fr_rec [NUM_CONV],

  output logic                sd_valid,
  input  logic                sd_ready,
  output seg_desc_t           sd,
  output logic                sd_cl_due,
  output logic                os_end_valid,
  output logic [15:0]         os_end_len,

  output alg_events_t         events
);

  logic run;
  logic f_room;

  // unit resets
  // The flow unit, the scanner and the dispatch each get a registered copy of
  // the reset, so that each reset tree stays local. Each copy has a block of
  // its own with the keep attribute, because synthesis merges equal flops.
  // The ingress keeps the group reset, so in_ready falls with it.
  logic reset_flow;
  logic reset_scan;
  logic reset_dispatch;

  (* keep *) always_ff @(posedge clk) reset_flow <= reset;
  (* keep *) always_ff @(posedge clk) reset_scan <= reset;
  (* keep *) always_ff @(posedge clk) reset_dispatch <= reset;

  // ingress
  logic         word_close_room;
  logic         ctx_room;
  logic         ctx_read_next;
  logic [7:0]   ctx_read_row;
  logic         b_valid;
  logic [127:0] b_data;
  logic         b_sop;
  logic         b_eop;
  logic         b_abort;
  logic [3:0]   b_last;
  logic [8:0]   b_index;
  logic [9:0]   b_flow;
  logic         b_dir;
  logic         b_proto;
  logic [5:0]   b_hdr_len;
  logic [7:0]   b_flags;
  logic [7:0]   b_base_word;
  logic         b_new_word;
  logic         stray;

  alg_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .f_room         (f_room),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_bytes       (in_bytes),
    .in_flow        (in_flow),
    .in_dir         (in_dir),
    .in_proto       (in_proto),
    .stg_rd_ptr     (stg_rd_ptr),
    .word_close_room(word_close_room),
    .ctx_room       (ctx_room),
    .ctx_read_next  (ctx_read_next),
    .ctx_read_row   (ctx_read_row),
    .beat_valid     (b_valid),
    .beat_data      (b_data),
    .beat_sop       (b_sop),
    .beat_eop       (b_eop),
    .beat_abort     (b_abort),
    .beat_last      (b_last),
    .beat_index     (b_index),
    .beat_flow      (b_flow),
    .beat_dir       (b_dir),
    .beat_proto     (b_proto),
    .beat_hdr_len   (b_hdr_len),
    .beat_flags     (b_flags),
    .beat_base_word (b_base_word),
    .beat_new_word  (b_new_word),
    .stray          (stray)
  );

  // flow unit
  logic         f_valid;
  logic [127:0] f_data;
  logic         f_sop;
  logic         f_eop;
  logic         f_abort;
  logic [3:0]   f_last;
  logic [8:0]   f_index;
  logic [9:0]   f_flow;
  logic         f_dir;
  logic         f_proto;
  logic [5:0]   f_hdr_len;
  logic [7:0]   f_flags;
  logic [7:0]   f_base_word;
  logic [7:0]   ctx_now;
  logic [7:0]   ctx_other;
  logic         ctx_wr_valid;
  logic [7:0]   ctx_wr_value;

  alg_flow u_flow (
    .clk             (clk),
    .reset           (reset_flow),
    .scan_en         (scan_en),
    .run             (run),
    .init_done       (init_done),
    .b_valid         (b_valid),
    .f_room          (f_room),
    .b_data          (b_data),
    .b_sop           (b_sop),
    .b_eop           (b_eop),
    .b_abort         (b_abort),
    .b_last          (b_last),
    .b_index         (b_index),
    .b_flow          (b_flow),
    .b_dir           (b_dir),
    .b_proto         (b_proto),
    .b_hdr_len       (b_hdr_len),
    .b_flags         (b_flags),
    .b_base_word     (b_base_word),
    .f_valid         (f_valid),
    .f_data          (f_data),
    .f_sop           (f_sop),
    .f_eop           (f_eop),
    .f_abort         (f_abort),
    .f_last          (f_last),
    .f_index         (f_index),
    .f_flow          (f_flow),
    .f_dir           (f_dir),
    .f_proto         (f_proto),
    .f_hdr_len       (f_hdr_len),
    .f_flags         (f_flags),
    .f_base_word     (f_base_word),
    .ctx_room        (ctx_room),
    .ctx_read_next   (ctx_read_next),
    .ctx_read_row    (ctx_read_row),
    .ctx_now         (ctx_now),
    .ctx_other       (ctx_other),
    .ctx_wr_valid    (ctx_wr_valid),
    .ctx_wr_value    (ctx_wr_value),
    .fe_rd_valid     (fe_rd_valid),
    .fe_rd_flow      (fe_rd_flow),
    .fe_rd_data_valid(fe_rd_data_valid),
    .fe_rd_data      (fe_rd_data),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_flow      (fe_wr_flow),
    .fe_wr_data      (fe_wr_data)
  );

  // scanner
  logic        rec_valid;
  field_rec_t  rec_out;
  logic [43:0] rec_prefix;
  logic [43:0] rec_sum;
  logic [31:0] rec_sum_sub;
  logic        rec_take;
  logic        desc_push;
  seg_desc_t   desc_out;
  logic [27:0] desc_st_raw;
  logic [27:0] desc_sp_line;
  logic [27:0] desc_sp_all;
  logic [15:0] desc_sp_base;
  logic [7:0]  desc_records;
  logic [1:0]  desc_fc_mode;
  logic [1:0]  desc_extra;
  logic [1:0]  desc_extra_m1;
  logic [1:0]  desc_cl_delay;
  logic        desc_cl_ok;
  logic        desc_full;
  logic [1:0]  ev_over_limit;
  logic        ev_seg_error;
  logic [1:0]  ev_sip_unsupported;
  logic        ev_carry_overflow;
  logic [1:0]  ev_carry_drop;

  alg_scan u_scan (
    .clk               (clk),
    .reset             (reset_scan),
    .scan_en           (scan_en),
    .carry_age         (cfg.carry_age),
    .run               (run),
    .b_valid           (b_valid),
    .b_data            (b_data),
    .b_eop             (b_eop),
    .b_abort           (b_abort),
    .b_new_word        (b_new_word),
    .b_beyond          (b_index[8]),
    .b_last            (b_last),
    .word_close_room   (word_close_room),
    .f_valid           (f_valid),
    .f_data            (f_data),
    .f_sop             (f_sop),
    .f_eop             (f_eop),
    .f_abort           (f_abort),
    .f_last            (f_last),
    .f_index           (f_index),
    .f_flow            (f_flow),
    .f_dir             (f_dir),
    .f_proto           (f_proto),
    .f_hdr_len         (f_hdr_len),
    .f_flags           (f_flags),
    .f_base_word       (f_base_word),
    .ctx_now           (ctx_now),
    .ctx_other         (ctx_other),
    .ctx_wr_valid      (ctx_wr_valid),
    .ctx_wr_value      (ctx_wr_value),
    .stg_write_slot    (stg_write_slot),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_addr       (stg_wr_addr),
    .stg_wr_data       (stg_wr_data),
    .stg_wr_ptr        (stg_wr_ptr),
    .os_end_valid      (os_end_valid),
    .os_end_len        (os_end_len),
    .rec_valid         (rec_valid),
    .rec_out           (rec_out),
    .rec_prefix        (rec_prefix),
    .rec_sum           (rec_sum),
    .rec_sum_sub       (rec_sum_sub),
    .rec_take          (rec_take),
    .desc_push         (desc_push),
    .desc_out          (desc_out),
    .desc_st_raw       (desc_st_raw),
    .desc_sp_line      (desc_sp_line),
    .desc_sp_all       (desc_sp_all),
    .desc_sp_base      (desc_sp_base),
    .desc_records      (desc_records),
    .desc_fc_mode      (desc_fc_mode),
    .desc_extra        (desc_extra),
    .desc_extra_m1     (desc_extra_m1),
    .desc_cl_delay     (desc_cl_delay),
    .desc_cl_ok        (desc_cl_ok),
    .desc_full         (desc_full),
    .ev_over_limit     (ev_over_limit),
    .ev_seg_error      (ev_seg_error),
    .ev_sip_unsupported(ev_sip_unsupported),
    .ev_carry_overflow (ev_carry_overflow),
    .ev_carry_drop     (ev_carry_drop)
  );

  // field dispatch
  alg_dispatch u_dispatch (
    .clk         (clk),
    .reset       (reset_dispatch),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_in      (rec_out),
    .rec_prefix  (rec_prefix),
    .rec_sum     (rec_sum),
    .rec_sum_sub (rec_sum_sub),
    .rec_take    (rec_take),
    .desc_push   (desc_push),
    .desc_in     (desc_out),
    .desc_st_raw (desc_st_raw),
    .desc_sp_line(desc_sp_line),
    .desc_sp_all (desc_sp_all),
    .desc_sp_base(desc_sp_base),
    .desc_records(desc_records),
    .desc_fc_mode(desc_fc_mode),
    .desc_extra  (desc_extra),
    .desc_extra_m1(desc_extra_m1),
    .desc_cl_delay(desc_cl_delay),
    .desc_cl_ok  (desc_cl_ok),
    .desc_full   (desc_full),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_rec      (fr_rec),
    .sd_valid    (sd_valid),
    .sd_ready    (sd_ready),
    .sd          (sd),
    .sd_cl_due   (sd_cl_due)
  );

  // events
  logic seg_error;
  logic sip_unsupported;

  alg_event_merge u_seg_error (
    .clk      (clk),
    .reset    (reset),
    .count    ({2'd0, stray} + {2'd0, ev_seg_error}),
    .event_out(seg_error)
  );

  alg_event_merge u_sip_unsupported (
    .clk      (clk),
    .reset    (reset),
    .count    ({1'b0, ev_sip_unsupported}),
    .event_out(sip_unsupported)
  );

  logic carry_drop;

  alg_event_merge u_carry_drop (
    .clk      (clk),
    .reset    (reset),
    .count    ({1'b0, ev_carry_drop}),
    .event_out(carry_drop)
  );

  // events straight from the scanner, registered
  logic [1:0] over_limit_q;
  logic       carry_overflow_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      over_limit_q <= 2'd0;
      carry_overflow_q <= 1'b0;
    end else begin
      over_limit_q <= ev_over_limit;
      carry_overflow_q <= ev_carry_overflow;
    end
  end

  always_comb begin
    events = '0;
    events.field_over_limit = over_limit_q;
    events.carry_overflow = carry_overflow_q;
    events.carry_drop = carry_drop;
    events.seg_error = seg_error;
    events.sip_unsupported = sip_unsupported;
  end

  logic unused;
  assign unused = |cfg.bind_timeout;

endmodule
