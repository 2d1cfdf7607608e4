// Back group: delta and pinhole unit, re-serializer and egress
module alg_back
  import alg_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  alg_config_t         cfg,

  input  logic                sd_valid,
  output logic                sd_ready,
  input  seg_desc_t           sd,
  input  logic                sd_cl_due,
  input  logic                os_end_valid,
  input  logic [15:0]         os_end_len,

  input  logic [NUM_CONV-1:0] em_valid,
  output logic [NUM_CONV-1:0] em_ready,
  input  edit_meta_t          em [NUM_CONV],
  input  logic [NUM_CONV-1:0] et_valid,
  output logic [NUM_CONV-1:0] et_ready,
  input  edit_text_t          et [NUM_CONV],

  output logic                fe_rd_valid,
  output logic [FLOW_W-1:0]   fe_rd_flow,
  input  logic                fe_rd_data_valid,
  input  flow_entry_t         fe_rd_data,
  output logic                fe_wr_valid,
  output logic [FLOW_W-1:0]   fe_wr_flow,
  output flow_entry_t         fe_wr_data,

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

  output logic                pinhole_valid,
  input  logic                pinhole_ready,
  output logic [FLOW_W-1:0]   pinhole_flow,
  output logic                pinhole_dir,
  output logic [2:0]          pinhole_kind,
  output logic [31:0]         pinhole_addr,
  output logic [15:0]         pinhole_port,

  output alg_events_t         events
);

  // The back has no setting of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  alg_config_t unused_cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_cfg = cfg;

  // delta unit
  logic     fin_valid;
  logic     fin_ready;
  fin_t     fin;
  logic     fin_oversize;
  logic [15:0] fin_text_sum;
  pinhole_t pinhole;
  logic [4:0] field_rewritten;
  logic [4:0] field_unchanged;
  logic     delta_overflow;
  logic     segment_sent;

  alg_delta u_delta (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd              (sd),
    .sd_cl_due       (sd_cl_due),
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
    .fin_ready       (fin_ready),
    .fin             (fin),
    .fin_oversize    (fin_oversize),
    .fin_text_sum    (fin_text_sum),
    .pinhole_valid   (pinhole_valid),
    .pinhole_ready   (pinhole_ready),
    .pinhole         (pinhole),
    .field_rewritten (field_rewritten),
    .field_unchanged (field_unchanged),
    .delta_overflow  (delta_overflow)
  );

  assign pinhole_flow = pinhole.flow;
  assign pinhole_dir = pinhole.dir;
  assign pinhole_kind = pinhole.kind;
  assign pinhole_addr = pinhole.addr;
  assign pinhole_port = pinhole.port;

  // re-serializer
  alg_reser u_reser (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fin_valid     (fin_valid),
    .fin_ready     (fin_ready),
    .fin           (fin),
    .fin_oversize  (fin_oversize),
    .fin_text_sum  (fin_text_sum),
    .os_end_valid  (os_end_valid),
    .os_end_len    (os_end_len),
    .et_valid      (et_valid),
    .et_ready      (et_ready),
    .et            (et),
    .stg_write_slot(stg_write_slot),
    .stg_rd_valid  (stg_rd_valid),
    .stg_rd_addr   (stg_rd_addr),
    .stg_rd_data   (stg_rd_data),
    .stg_wr_ptr    (stg_wr_ptr),
    .stg_rd_ptr    (stg_rd_ptr),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_flow      (out_flow),
    .out_dir       (out_dir),
    .out_proto     (out_proto),
    .segment_sent  (segment_sent)
  );

  // events of the back group
  always_comb begin
    events = '0;
    events.segment = segment_sent;
    events.field_rewritten = field_rewritten;
    events.field_unchanged = field_unchanged;
    events.delta_overflow = delta_overflow;
  end

endmodule
