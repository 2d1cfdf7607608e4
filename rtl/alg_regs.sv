// Register block in the clk domain.
// An access is taken when reg_req rises, answered with reg_ack one cycle later
// with the read data and error in flops, and reg_ack falls after reg_req falls.
// The counters add the registered event increments of the cycle before.
module alg_regs
  import alg_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  // the settings are 16 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         init_done,
  input  alg_events_t  events,
  output alg_config_t  cfg
);

  localparam logic [31:0] BLOCK_ID = 32'h414C4701;
  localparam int NUM_COUNTERS = 12;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_BIND_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_CARRY_AGE    = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS     = 12'h040;

  // event increments, in address order of the counters
  logic [4:0] increment [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        increment[k] <= '0;
      end
    end else begin
      increment[0] <= 5'(events.segment);
      increment[1] <= events.field_rewritten;
      increment[2] <= events.field_unchanged;
      increment[3] <= 5'(events.field_over_limit);
      increment[4] <= 5'(events.bind_fail);
      increment[5] <= 5'(events.bind_timeout);
      increment[6] <= 5'(events.stale_response);
      increment[7] <= 5'(events.carry_overflow);
      increment[8] <= 5'(events.carry_drop);
      increment[9] <= 5'(events.delta_overflow);
      increment[10] <= 5'(events.seg_error);
      increment[11] <= 5'(events.sip_unsupported);
    end
  end

  // counters, each clocked only when it counts or is reset
  logic [31:0] counter [NUM_COUNTERS];

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    alg_clock_gate u_gate (
      .clk    (clk),
      .enable (reset || (increment[k] != '0)),
      .scan_en(scan_en),
      .gclk   (counter_clk)
    );

    // The low five bits add the increment, whose carry is one bit. Each upper
    // piece adds the carry into it, which is that carry gated by the all-ones
    // flags of the pieces below, kept in flops. The gate terms come from flops
    // alone, so the carry enters each bit at its last two gates.
    localparam int PIECES = 4;

    logic [5:0]          low_sum;
    logic [PIECES-2:0]   ones;
    logic [PIECES-2:0]   ones_next;
    logic [31:5]         armed;
    logic [31:5]         upper_next;

    assign low_sum = 6'(count[4:0]) + 6'(increment[k]);

    always_comb begin
      logic below;
      logic run;
      below = 1'b1;
      for (int s = 0; s < PIECES; s++) begin
        run = below;
        for (int j = 0; j < 8; j++) begin
          if (5 + 8*s + j < 32) begin
            armed[5 + 8*s + j] = run;
            run = run && count[5 + 8*s + j];
          end
        end
        if (s < PIECES - 1) begin
          ones_next[s] = (low_sum[5] && below) ? (count[5 + 8*s +: 8] == 8'hFE) : (count[5 + 8*s +: 8] == 8'hFF);
          below = below && ones[s];
        end
      end
    end

    assign upper_next = count[31:5] ^ ({27{low_sum[5]}} & armed);

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
        ones <= '0;
      end else begin
        count <= {upper_next, low_sum[4:0]};
        ones <= ones_next;
      end
    end

    assign counter[k] = count;
  end

  // address decode
  logic        taking;
  logic        at_counter;
  logic [3:0]  counter_index;
  logic        mapped;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign taking = reg_req && !reg_ack;
  assign counter_index = reg_addr[5:2];
  assign at_counter = (reg_addr[11:6] == ADDR_COUNTERS[11:6]) && (reg_addr[1:0] == 2'b00)
                   && (counter_index < 4'(NUM_COUNTERS));
  assign mapped = at_counter
               || (reg_addr == ADDR_ID)
               || (reg_addr == ADDR_STATUS)
               || (reg_addr == ADDR_BIND_TIMEOUT)
               || (reg_addr == ADDR_CARRY_AGE);

  // Revision B1 drives overflow_seen from its sticky carry-overflow bit.
  alg_status_mux u_status_mux (
    .select        (reg_addr == ADDR_STATUS),
    .tables_cleared(init_done),
    .overflow_seen (1'b0),
    .value         (status_value)
  );

  always_comb begin
    read_value = status_value;
    if (reg_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end
    if (reg_addr == ADDR_BIND_TIMEOUT) begin
      read_value = {16'd0, cfg.bind_timeout};
    end
    if (reg_addr == ADDR_CARRY_AGE) begin
      read_value = {16'd0, cfg.carry_age};
    end
    if (at_counter) begin
      read_value = counter[counter_index];
    end
  end

  // access handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else if (taking) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Settings and the answer load through clock gates. The address and write
  // flag come from the bridge's flops, loaded with the request, so the enables
  // are shallow.
  logic        timeout_write;
  logic        age_write;
  logic [15:0] timeout_value;
  logic [15:0] age_value;
  logic        timeout_clk;
  logic        age_clk;
  logic        answer_clk;

  assign timeout_write = taking && reg_write && (reg_addr == ADDR_BIND_TIMEOUT);
  assign age_write = taking && reg_write && (reg_addr == ADDR_CARRY_AGE);

  alg_clock_gate u_timeout_gate (
    .clk    (clk),
    .enable (reset || timeout_write),
    .scan_en(scan_en),
    .gclk   (timeout_clk)
  );

  alg_clock_gate u_age_gate (
    .clk    (clk),
    .enable (reset || age_write),
    .scan_en(scan_en),
    .gclk   (age_clk)
  );

  alg_clock_gate u_answer_gate (
    .clk    (clk),
    .enable (taking),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (reset) begin
      timeout_value <= 16'h0400;
    end else begin
      timeout_value <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge age_clk) begin
    if (reset) begin
      age_value <= 16'h0100;
    end else begin
      age_value <= reg_wdata[15:0];
    end
  end

  assign cfg.bind_timeout = timeout_value;
  assign cfg.carry_age = age_value;

  always_ff @(posedge answer_clk) begin
    reg_rdata <= (mapped && !reg_write) ? read_value : '0;
    reg_error <= !mapped;
  end

endmodule
