// ALG rewrite engine, one port group
module eslate_alg
  import alg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [9:0]   in_flow,
  input  logic         in_dir,
  input  logic         in_proto,

  // egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,
  output logic [9:0]   out_flow,
  output logic         out_dir,
  output logic         out_proto,

  // binding link
  output logic         bind_req_valid,
  input  logic         bind_req_ready,
  output logic [5:0]   bind_req_tag,
  output logic [9:0]   bind_req_flow,
  output logic         bind_req_dir,
  output logic [2:0]   bind_req_kind,
  output logic [31:0]  bind_req_addr,
  output logic [15:0]  bind_req_port,
  input  logic         bind_rsp_valid,
  input  logic [5:0]   bind_rsp_tag,
  input  logic         bind_rsp_ok,
  input  logic [31:0]  bind_rsp_addr,
  input  logic [15:0]  bind_rsp_port,

  // pinhole
  output logic         pinhole_valid,
  input  logic         pinhole_ready,
  output logic [9:0]   pinhole_flow,
  output logic         pinhole_dir,
  output logic [2:0]   pinhole_kind,
  output logic [31:0]  pinhole_addr,
  output logic [15:0]  pinhole_port,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched in the layout
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // resets
  // The clk reset has one copy for each group of units: bridge, registers,
  // staging, front, converters and back.
  localparam int RESET_BRIDGE = 0;
  localparam int RESET_REGS = 1;
  localparam int RESET_STAGING = 2;
  localparam int RESET_FRONT = 3;
  localparam int RESET_CONVERT = 4;
  localparam int RESET_BACK = 5;

  logic [5:0] reset;
  logic       preset;

  alg_reset_sync #(
    .COPIES(6)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  alg_reset_sync u_prst_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .scan_mode(scan_mode),
    .reset    (preset)
  );

  // registers
  alg_config_t cfg;
  alg_events_t ev_front;
  alg_events_t ev_conv;
  alg_events_t ev_back;
  alg_events_t events;
  logic        init_done;

  assign events = ev_front | ev_conv | ev_back;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        clk_ready;

  assign clk_ready = init_done;

  alg_apb_bridge u_bridge (
    .pclk       (pclk),
    .preset     (preset),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk        (clk),
    .reset      (reset[RESET_BRIDGE]),
    .clk_ready  (clk_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  alg_regs u_regs (
    .clk      (clk),
    .reset    (reset[RESET_REGS]),
    .scan_en  (scan_en),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .init_done(init_done),
    .events   (events),
    .cfg      (cfg)
  );

  // staging
  logic         stg_write_slot;
  logic         stg_wr_valid;
  logic [7:0]   stg_wr_addr;
  logic [255:0] stg_wr_data;
  logic         stg_rd_valid;
  logic [7:0]   stg_rd_addr;
  logic [255:0] stg_rd_data;
  logic [8:0]   stg_wr_ptr;
  logic [8:0]   stg_rd_ptr;

  alg_staging u_staging (
    .clk         (clk),
    .reset       (reset[RESET_STAGING]),
    .write_slot  (stg_write_slot),
    .wr_valid    (stg_wr_valid),
    .wr_high_only(stg_wr_ptr[0]),
    .wr_addr     (stg_wr_addr),
    .wr_data     (stg_wr_data),
    .rd_valid    (stg_rd_valid),
    .rd_addr     (stg_rd_addr),
    .rd_data     (stg_rd_data)
  );

  // flow-table read-modify-write port
  logic              fe_rd_valid;
  logic [FLOW_W-1:0] fe_rd_flow;
  logic              fe_rd_data_valid;
  flow_entry_t       fe_rd_data;
  logic              fe_wr_valid;
  logic [FLOW_W-1:0] fe_wr_flow;
  flow_entry_t       fe_wr_data;

  // front to converters and delta unit
  logic [NUM_CONV-1:0] fr_valid;
  logic [NUM_CONV-1:0] fr_ready;
  field_rec_t          fr_rec [NUM_CONV];
  logic                sd_valid;
  logic                sd_ready;
  seg_desc_t           sd;
  logic                sd_cl_due;
  logic                os_end_valid;
  logic [15:0]         os_end_len;

  alg_front u_front (
    .clk             (clk),
    .reset           (reset[RESET_FRONT]),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .init_done       (init_done),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_flow         (in_flow),
    .in_dir          (in_dir),
    .in_proto        (in_proto),
    .stg_write_slot  (stg_write_slot),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_addr     (stg_wr_addr),
    .stg_wr_data     (stg_wr_data),
    .stg_wr_ptr      (stg_wr_ptr),
    .stg_rd_ptr      (stg_rd_ptr),
    .fe_rd_valid     (fe_rd_valid),
    .fe_rd_flow      (fe_rd_flow),
    .fe_rd_data_valid(fe_rd_data_valid),
    .fe_rd_data      (fe_rd_data),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_flow      (fe_wr_flow),
    .fe_wr_data      (fe_wr_data),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_rec          (fr_rec),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd              (sd),
    .sd_cl_due       (sd_cl_due),
    .os_end_valid    (os_end_valid),
    .os_end_len      (os_end_len),
    .events          (ev_front)
  );

  // converters and binding link
  logic [NUM_CONV-1:0] em_valid;
  logic [NUM_CONV-1:0] em_ready;
  edit_meta_t          em [NUM_CONV];
  logic [NUM_CONV-1:0] et_valid;
  logic [NUM_CONV-1:0] et_ready;
  edit_text_t          et [NUM_CONV];

  alg_convert u_convert (
    .clk           (clk),
    .reset         (reset[RESET_CONVERT]),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_rec        (fr_rec),
    .em_valid      (em_valid),
    .em_ready      (em_ready),
    .em            (em),
    .et_valid      (et_valid),
    .et_ready      (et_ready),
    .et            (et),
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
    .bind_rsp_port (bind_rsp_port),
    .events        (ev_conv)
  );

  // delta unit, re-serializer and egress
  alg_back u_back (
    .clk             (clk),
    .reset           (reset[RESET_BACK]),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd              (sd),
    .sd_cl_due       (sd_cl_due),
    .os_end_valid    (os_end_valid),
    .os_end_len      (os_end_len),
    .em_valid        (em_valid),
    .em_ready        (em_ready),
    .em              (em),
    .et_valid        (et_valid),
    .et_ready        (et_ready),
    .et              (et),
    .fe_rd_valid     (fe_rd_valid),
    .fe_rd_flow      (fe_rd_flow),
    .fe_rd_data_valid(fe_rd_data_valid),
    .fe_rd_data      (fe_rd_data),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_flow      (fe_wr_flow),
    .fe_wr_data      (fe_wr_data),
    .stg_write_slot  (stg_write_slot),
    .stg_rd_valid    (stg_rd_valid),
    .stg_rd_addr     (stg_rd_addr),
    .stg_rd_data     (stg_rd_data),
    .stg_wr_ptr      (stg_wr_ptr),
    .stg_rd_ptr      (stg_rd_ptr),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_sop         (out_sop),
    .out_eop         (out_eop),
    .out_bytes       (out_bytes),
    .out_flow        (out_flow),
    .out_dir         (out_dir),
    .out_proto       (out_proto),
    .pinhole_valid   (pinhole_valid),
    .pinhole_ready   (pinhole_ready),
    .pinhole_flow    (pinhole_flow),
    .pinhole_dir     (pinhole_dir),
    .pinhole_kind    (pinhole_kind),
    .pinhole_addr    (pinhole_addr),
    .pinhole_port    (pinhole_port),
    .events          (ev_back)
  );

endmodule
