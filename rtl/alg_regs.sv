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

    // The low five bits add the increment, and the upper bits add its carry,
    // with each carry into them as a reduction tree rather than a chain.
    logic [5:0]  low_sum;
    logic [26:0] ones_below;

    assign low_sum = 6'(count[4:0]) + 6'(increment[k]);
    assign ones_below[0] = 1'b1;

    for (genvar j = 1; j < 27; j++) begin : g_ones
      assign ones_below[j] = &count[j+4:5];
    end

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= {count[31:5] ^ ({27{low_sum[5]}} & ones_below), low_sum[4:0]};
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

  // access handshake and settings
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      cfg.bind_timeout <= 16'h0400;
      cfg.carry_age <= 16'h0100;
    end else begin
      if (taking) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
      if (taking && reg_write && (reg_addr == ADDR_BIND_TIMEOUT)) begin
        cfg.bind_timeout <= reg_wdata[15:0];
      end
      if (taking && reg_write && (reg_addr == ADDR_CARRY_AGE)) begin
        cfg.carry_age <= reg_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      reg_rdata <= (mapped && !reg_write) ? read_value : '0;
      reg_error <= !mapped;
    end
  end

endmodule
