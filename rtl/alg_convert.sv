// Converter group: P address converters, and the binding link and text formatter they share
module alg_convert
  import alg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  // only the binding time-out is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  alg_config_t          cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_CONV-1:0]  fr_valid,
  output logic [NUM_CONV-1:0]  fr_ready,
  input  field_rec_t           fr_rec [NUM_CONV],

  output logic [NUM_CONV-1:0]  em_valid,
  input  logic [NUM_CONV-1:0]  em_ready,
  output edit_meta_t           em [NUM_CONV],
  output logic [NUM_CONV-1:0]  et_valid,
  input  logic [NUM_CONV-1:0]  et_ready,
  output edit_text_t           et [NUM_CONV],

  output logic                 bind_req_valid,
  input  logic                 bind_req_ready,
  output logic [TAG_W-1:0]     bind_req_tag,
  output logic [FLOW_W-1:0]    bind_req_flow,
  output logic                 bind_req_dir,
  output logic [2:0]           bind_req_kind,
  output logic [31:0]          bind_req_addr,
  output logic [15:0]          bind_req_port,
  input  logic                 bind_rsp_valid,
  input  logic [TAG_W-1:0]     bind_rsp_tag,
  input  logic                 bind_rsp_ok,
  input  logic [31:0]          bind_rsp_addr,
  input  logic [15:0]          bind_rsp_port,

  output alg_events_t          events
);

  localparam int P = NUM_CONV;

  logic [P-1:0]      req_valid;
  logic [2:0]        req_record [P];
  logic [FLOW_W-1:0] req_flow [P];
  logic              req_dir [P];
  field_kind_e       req_kind [P];
  logic [31:0]       req_addr [P];
  logic [15:0]       req_port [P];
  logic [P-1:0]      grant;
  logic [P-1:0]      arm_valid;
  logic [2:0]        arm_record;
  logic [TAG_W-1:0]  arm_tag;
  logic              arm_enable;
  logic [15:0]       arm_deadline;
  logic [15:0]       now;
  logic [P-1:0]      park_valid;
  logic [TAG_W-1:0]  park_tag [P];
  logic              rsp_valid;
  logic [TAG_W-1:0]  rsp_tag;
  logic              rsp_ok;
  logic [31:0]       rsp_addr;
  logic [15:0]       rsp_port;
  logic              stale_event;
  logic [P-1:0]      fail_event;
  logic [P-1:0]      late_event;
  logic [P-1:0]      expire_event;
  logic [P-1:0]      format_valid;
  logic [2:0]        format_record [P];
  logic [P-1:0]      format_comma;
  logic [P-1:0]      format_bytes;
  logic [P-1:0]      format_port_kind;
  logic [P-1:0]      format_bar;
  logic [P-1:0]      format_separator;
  logic [P-1:0]      text_next_valid;
  logic [2:0]        text_next_record;
  logic [FLEN_W-1:0] formatted_len;
  logic [FIELD_BYTES*4-1:0] formatted_code;
  logic [15:0]       formatted_sum;

  for (genvar c = 0; c < P; c++) begin : g_conv
    alg_conv u_conv (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .fr_valid    (fr_valid[c]),
      .fr_ready    (fr_ready[c]),
      .fr_rec      (fr_rec[c]),
      .em_valid    (em_valid[c]),
      .em_ready    (em_ready[c]),
      .em          (em[c]),
      .et_valid    (et_valid[c]),
      .et_ready    (et_ready[c]),
      .et          (et[c]),
      .req_valid   (req_valid[c]),
      .req_record  (req_record[c]),
      .req_flow    (req_flow[c]),
      .req_dir     (req_dir[c]),
      .req_kind    (req_kind[c]),
      .req_addr    (req_addr[c]),
      .req_port    (req_port[c]),
      .grant       (grant[c]),
      .arm_valid   (arm_valid[c]),
      .arm_record  (arm_record),
      .arm_tag     (arm_tag),
      .arm_enable  (arm_enable),
      .arm_deadline(arm_deadline),
      .now         (now),
      .park_valid  (park_valid[c]),
      .park_tag    (park_tag[c]),
      .rsp_valid   (rsp_valid),
      .rsp_tag     (rsp_tag),
      .rsp_ok      (rsp_ok),
      .rsp_addr    (rsp_addr),
      .rsp_port    (rsp_port),
      .format_valid(format_valid[c]),
      .format_record(format_record[c]),
      .format_comma(format_comma[c]),
      .format_bytes(format_bytes[c]),
      .format_port_kind(format_port_kind[c]),
      .format_bar  (format_bar[c]),
      .format_separator(format_separator[c]),
      .format_next_valid(text_next_valid[c]),
      .format_next_record(text_next_record),
      .formatted_len(formatted_len),
      .formatted_code(formatted_code),
      .formatted_sum(formatted_sum),
      .fail_event  (fail_event[c]),
      .late_event  (late_event[c]),
      .expire_event(expire_event[c])
    );
  end

  // One formatter serves every converter, because one response arrives a
  // cycle and only one record waits for its tag. A converter that does not
  // ask drives zeros, so the requests merge by OR.
  logic [2:0] request_record;

  always_comb begin
    request_record = '0;
    for (int c = 0; c < P; c++) begin
      request_record = request_record | format_record[c];
    end
  end

  alg_conv_format u_format (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (format_valid),
    .in_record   (request_record),
    .in_comma    (|format_comma),
    .in_bytes    (|format_bytes),
    .in_port_kind(|format_port_kind),
    .in_bar      (|format_bar),
    .in_separator(|format_separator),
    .in_addr     (rsp_addr),
    .in_port     (rsp_port),
    .next_valid  (text_next_valid),
    .next_record (text_next_record),
    .out_len     (formatted_len),
    .out_code    (formatted_code),
    .out_sum     (formatted_sum)
  );

  alg_bind #(.P(P)) u_bind (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .timeout       (cfg.bind_timeout),
    .req_valid     (req_valid),
    .req_record    (req_record),
    .req_flow      (req_flow),
    .req_dir       (req_dir),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_port      (req_port),
    .grant         (grant),
    .arm_valid     (arm_valid),
    .arm_record    (arm_record),
    .arm_tag       (arm_tag),
    .arm_enable    (arm_enable),
    .arm_deadline  (arm_deadline),
    .now           (now),
    .park_valid    (park_valid),
    .park_tag      (park_tag),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_ok        (rsp_ok),
    .rsp_addr      (rsp_addr),
    .rsp_port      (rsp_port),
    .stale_event   (stale_event),
    .bind_req_valid(bind_req_valid),
    .bind_req_ready(bind_req_ready),
    .bind_req_tag  (bind_req_tag),
    .bind_req_flow (bind_req_flow),
    .bind_req_dir  (bind_req_dir),
    .bind_req_kind (bind_req_kind),
    .bind_req_addr (bind_req_addr),
    .bind_req_port (bind_req_port),
    .bind_rsp_valid(bind_rsp_valid),
    .bind_rsp_tag  (bind_rsp_tag),
    .bind_rsp_ok   (bind_rsp_ok),
    .bind_rsp_addr (bind_rsp_addr),
    .bind_rsp_port (bind_rsp_port)
  );

  // Events of this group. The converters and the binding link register their
  // events, so only this merge lies between those flops and the counters.
  logic [2:0] timeouts;

  always_comb begin
    timeouts = 3'(|late_event);
    for (int c = 0; c < P; c++) begin
      timeouts = timeouts + 3'(expire_event[c]);
    end
    events = '0;
    events.bind_fail = |fail_event;
    events.bind_timeout = timeouts;
    events.stale_response = stale_event || (|late_event);
  end

endmodule
