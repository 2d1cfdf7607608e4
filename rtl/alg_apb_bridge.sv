// APB3 completer on pclk, carrying each access to the clk-domain registers.
// The pclk side holds the access in its flops and raises a request, and the clk
// side runs it against the register block and raises an acknowledge with the
// answer held in its flops. Each side waits for the other's line to fall before
// the next access, so a reset of either side ends in a clean handshake. While
// the clk domain is in reset or clearing, accesses complete with an error.
module alg_apb_bridge (
  // pclk side
  input  logic         pclk,
  input  logic         preset,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // clk side
  input  logic         clk,
  input  logic         reset,
  input  logic         clk_ready,
  output logic         reg_req,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_error
);

  // lines between the clocks
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        ready;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic        request_sync;
  logic        acknowledge_sync;
  logic        ready_sync;

  alg_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  alg_sync u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  alg_sync u_ready_sync (
    .clk(pclk),
    .d  (ready),
    .q  (ready_sync)
  );

  // pclk side
  logic access;
  logic launch;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign launch = !request && access && ready_sync && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (request) begin
        if (!ready_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= answer_error;
          apb_prdata <= answer_rdata;
        end
      end else if (access && !ready_sync) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // The held access has no reset, so it stays stable across a pclk reset
  // while the clk side may still be taking it.
  always_ff @(posedge pclk) begin
    if (launch && !preset) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // clk side
  typedef enum logic [1:0] {
    CLK_WAIT_LOW,
    CLK_IDLE,
    CLK_BUSY,
    CLK_ANSWER
  } clk_state_e;

  clk_state_e state;
  logic       start;

  assign start = (state == CLK_IDLE) && request_sync && !reg_ack;

  // The ready line stays low for 32 clk cycles after a clk reset, about six
  // pclk cycles, so the pclk side always sees the reset and abandons an access
  // that was waiting on it. During the table clear the clk side answers errors
  // itself, and an access made right after the clear is performed normally.
  logic [5:0] settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
      ready <= 1'b0;
    end else begin
      if (!settle[5]) begin
        settle <= settle + 6'd1;
      end
      ready <= settle[5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLK_WAIT_LOW;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        CLK_WAIT_LOW: begin
          if (!request_sync) begin
            state <= CLK_IDLE;
          end
        end
        CLK_IDLE: begin
          if (start && clk_ready) begin
            reg_req <= 1'b1;
            state <= CLK_BUSY;
          end else if (start) begin
            acknowledge <= 1'b1;
            state <= CLK_ANSWER;
          end
        end
        CLK_BUSY: begin
          if (reg_ack) begin
            reg_req <= 1'b0;
            acknowledge <= 1'b1;
            state <= CLK_ANSWER;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= CLK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && !reset) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // The answer has no reset, so a clk reset does not change it under an
  // acknowledge that the pclk side may still be sampling.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (start && !clk_ready) begin
        answer_rdata <= '0;
        answer_error <= 1'b1;
      end else if ((state == CLK_BUSY) && reg_ack) begin
        answer_rdata <= reg_rdata;
        answer_error <= reg_error;
      end
    end
  end

endmodule
