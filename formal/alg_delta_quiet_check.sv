// Delta unit offered nothing, from any idle state, with free read data and ready signals
module alg_delta_quiet_check
  import alg_pkg::*;
(
  input logic clk
);

  // free inputs, new in every cycle
  seg_desc_t   sd;
  edit_meta_t  em [NUM_CONV];
  logic        fe_rd_data_valid;
  flow_entry_t fe_rd_data;
  logic        fin_ready;
  logic        pinhole_ready;

  logic              sd_ready;
  logic [NUM_CONV-1:0] em_ready;
  logic              fe_rd_valid;
  logic [FLOW_W-1:0] fe_rd_flow;
  logic              fe_wr_valid;
  logic [FLOW_W-1:0] fe_wr_flow;
  flow_entry_t       fe_wr_data;
  logic              fin_valid;
  fin_t              fin;
  logic              pinhole_valid;
  pinhole_t          pinhole;
  logic [4:0]        field_rewritten;
  logic [4:0]        field_unchanged;
  logic              delta_overflow;

  alg_delta u_delta (
    .clk             (clk),
    .reset           (1'b0),
    .scan_en         (1'b0),
    .sd_valid        (1'b0),
    .sd_ready        (sd_ready),
    .sd              (sd),
    .sd_cl_due       (1'b0),
    .em_valid        ('0),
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
    .fin_oversize    (),
    .fin_text_sum    (),
    .pinhole_valid   (pinhole_valid),
    .pinhole_ready   (pinhole_ready),
    .pinhole         (pinhole),
    .field_rewritten (field_rewritten),
    .field_unchanged (field_unchanged),
    .delta_overflow  (delta_overflow)
  );

  logic unit_idle;

`include "alg_delta_idle.svh"

  // idle in the first cycle, every other register free
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (unit_idle);
    end
  end

  always_ff @(posedge clk) begin
    assert (unit_idle);
    assert (!fe_rd_valid && !fe_wr_valid && !fin_valid && !pinhole_valid);
    assert (!delta_overflow && (field_rewritten == '0) && (field_unchanged == '0));
  end

endmodule
