// Binding link: arbiter, tag pool and response capture.
// One converter request a cycle is granted in round-robin order with the lowest
// free tag, and waits in a two-entry queue whose head drives the request pins.
// A tag stays busy until its response arrives, and a converter whose request
// times out parks it, so a tag is never reused while a response can still come.
// The lowest free tag is found a cycle ahead, for both outcomes of the grant.
// Responses are captured and broadcast, and the converters match them by tag.
module alg_bind
  import alg_pkg::*;
#(
  parameter int P = NUM_CONV
)
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [15:0]          timeout,

  // converters
  input  logic [P-1:0]         req_valid,
  input  logic [2:0]           req_record [P],
  input  logic [FLOW_W-1:0]    req_flow [P],
  input  logic                 req_dir [P],
  input  field_kind_e          req_kind [P],
  input  logic [31:0]          req_addr [P],
  input  logic [15:0]          req_port [P],
  output logic [P-1:0]         grant,
  output logic [P-1:0]         arm_valid,
  output logic [2:0]           arm_record,
  output logic [TAG_W-1:0]     arm_tag,
  output logic                 arm_enable,
  output logic [15:0]          arm_deadline,
  output logic [15:0]          now,
  input  logic [P-1:0]         park_valid,
  input  logic [TAG_W-1:0]     park_tag [P],
  output logic                 rsp_valid,
  output logic [TAG_W-1:0]     rsp_tag,
  output logic                 rsp_ok,
  output logic [31:0]          rsp_addr,
  output logic [15:0]          rsp_port,
  output logic                 stale_event,

  // binding link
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
  input  logic [15:0]          bind_rsp_port
);

  localparam int CW = (P > 1) ? $clog2(P) : 1;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [FLOW_W-1:0] flow;
    logic              dir;
    logic [2:0]        kind;
    logic [31:0]       addr;
    logic [15:0]       port;
    logic [CW-1:0]     conv;
    logic [2:0]        record;
  } request_t;

  // drain after reset, and the cycle count for deadlines
  (* keep *) logic [10:0] drain_count;
  logic [10:0] drain_next;
  logic        drained;

  // The grant to the converters is formed from copies of the drain, tag and
  // skid flags, because granting also steers the tag search and every tag's
  // busy flag, and the converters' pool flags wait for the grant. Each copy
  // has a block of its own with the keep attribute, because synthesis merges
  // equal flops, and the flags that they copy keep theirs for the same
  // reason.
  (* keep *) logic grant_drained;
  (* keep *) logic grant_free_any;
  (* keep *) logic grant_skid_valid;

  assign drained = drain_count[10];
  assign drain_next = drain_count + 11'd1;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (!drained) begin
      drain_count <= drain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      grant_drained <= 1'b0;
    end else if (!drained) begin
      grant_drained <= drain_next[10];
    end
  end

  // lowest free tag of a busy vector, found in groups of eight to keep the path short
  typedef struct packed {
    logic                any;
    logic [TAG_W-1:0]    tag;
    logic [NUM_TAGS-1:0] onehot;
  } free_t;

  function automatic free_t lowest_free(input logic [NUM_TAGS-1:0] used);
    free_t      found;
    logic [7:0] group_free;
    logic [2:0] group_low [8];
    logic [7:0] member_first [8];
    logic [7:0] group_first;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] word;
      word = used[8*g +: 8];
      group_free[g] = word != 8'hff;
      group_low[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (!word[i]) begin
          group_low[g] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        logic [7:0] below;
        below = (8'd1 << i) - 8'd1;
        member_first[g][i] = !word[i] && ((word & below) == below);
      end
    end
    found.tag = '0;
    for (int g = 0; g < 8; g++) begin
      logic [7:0] below;
      below = (8'd1 << g) - 8'd1;
      group_first[g] = group_free[g] && ((group_free & below) == '0);
      if (group_first[g]) begin
        found.tag = found.tag | {3'(g), group_low[g]};
      end
      for (int i = 0; i < 8; i++) begin
        found.onehot[8*g + i] = group_first[g] && member_first[g][i];
      end
    end
    found.any = group_free != '0;
    return found;
  endfunction

  // Tag pool. The free tag of the next cycle is searched in the busy vector,
  // once with the tag offered now and once without it, and the grant picks one,
  // so the grant itself starts from flops. A tag answered in this cycle is
  // offered from the cycle after next, which keeps the response decode off the
  // search.
  logic [NUM_TAGS-1:0] busy;
  logic [NUM_TAGS-1:0] parked;
  logic [NUM_TAGS-1:0] answered;
  logic [NUM_TAGS-1:0] free_onehot;
  logic [TAG_W-1:0]    free_tag;
  (* keep *) logic     free_any;
  free_t               free_kept;
  free_t               free_taken;
  logic                granting;

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      answered[t] = rsp_valid && (rsp_tag == TAG_W'(t));
    end
    free_kept = lowest_free(busy);
    free_taken = lowest_free(busy | free_onehot);
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      grant_free_any <= 1'b1;
    end else if (granting) begin
      grant_free_any <= free_taken.any;
    end else begin
      grant_free_any <= free_kept.any;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      free_any <= 1'b1;
    end else if (granting) begin
      free_any <= free_taken.any;
    end else begin
      free_any <= free_kept.any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_tag <= '0;
      free_onehot <= NUM_TAGS'(1);
    end else if (granting) begin
      free_tag <= free_taken.tag;
      free_onehot <= free_taken.onehot;
    end else begin
      free_tag <= free_kept.tag;
      free_onehot <= free_kept.onehot;
    end
  end

  // arbiter
  logic          head_valid;
  (* keep *) logic skid_valid;
  request_t      head;
  request_t      skid;
  logic [CW-1:0] turn;
  logic [CW-1:0] winner;
  logic          asking;
  request_t      granted;

  always_comb begin
    logic [P-1:0] upper;
    winner = '0;
    asking = req_valid != '0;
    for (int c = 0; c < P; c++) begin
      upper[c] = req_valid[c] && (CW'(c) >= turn);
    end
    for (int c = P - 1; c >= 0; c--) begin
      if (req_valid[c]) begin
        winner = CW'(c);
      end
    end
    for (int c = P - 1; c >= 0; c--) begin
      if (upper[c]) begin
        winner = CW'(c);
      end
    end
    granting = asking && drained && free_any && !skid_valid;
    for (int c = 0; c < P; c++) begin
      grant[c] = asking && grant_drained && grant_free_any && !grant_skid_valid && (winner == CW'(c));
    end
    granted.tag = free_tag;
    granted.flow = req_flow[winner];
    granted.dir = req_dir[winner];
    granted.kind = req_kind[winner];
    granted.addr = req_addr[winner];
    granted.port = req_port[winner];
    granted.conv = winner;
    granted.record = req_record[winner];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else if (granting) begin
      turn <= (winner == CW'(P - 1)) ? '0 : winner + CW'(1);
    end
  end

  // request queue, head on the pins
  logic head_free;
  logic sent;

  assign head_free = !head_valid || bind_req_ready;
  assign sent = head_valid && bind_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid || granting;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (head_free) begin
      skid_valid <= 1'b0;
    end else if (granting) begin
      skid_valid <= 1'b1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      grant_skid_valid <= 1'b0;
    end else if (head_free) begin
      grant_skid_valid <= 1'b0;
    end else if (granting) begin
      grant_skid_valid <= 1'b1;
    end
  end

  // The head sits behind a clock gate, so the ready pin drives one gate
  // enable rather than a hold mux on every bit.
  logic head_clk;
  logic skid_clk;

  alg_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_free),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : granted;
  end

  alg_clock_gate u_skid_gate (
    .clk    (clk),
    .enable (granting),
    .scan_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= granted;
  end

  assign bind_req_valid = head_valid;
  assign bind_req_tag = head.tag;
  assign bind_req_flow = head.flow;
  assign bind_req_dir = head.dir;
  assign bind_req_kind = head.kind;
  assign bind_req_addr = head.addr;
  assign bind_req_port = head.port;

  // Tag and deadline of the request sent this cycle, handed to its converter
  // next cycle. The deadline of a transfer in this cycle is kept ready in a
  // register. Its add takes two cycles, the halves first and then the carry
  // select, so it starts from a second count that runs two ahead.
  logic [15:0] soon;
  logic        timeout_on;
  logic [8:0]  deadline_low;
  logic [7:0]  deadline_high;
  logic [7:0]  deadline_high_carry;
  logic [15:0] next_deadline;
  logic        next_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      soon <= 16'd2;
    end else begin
      soon <= soon + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    timeout_on <= timeout != '0;
    deadline_low <= {1'b0, soon[7:0]} + {1'b0, timeout[7:0]} + 9'd1;
    deadline_high <= soon[15:8] + timeout[15:8];
    deadline_high_carry <= soon[15:8] + timeout[15:8] + 8'd1;
    next_deadline <= {deadline_low[8] ? deadline_high_carry : deadline_high, deadline_low[7:0]};
    next_enable <= timeout_on;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_valid <= '0;
    end else begin
      for (int c = 0; c < P; c++) begin
        arm_valid[c] <= sent && (head.conv == CW'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    arm_record <= head.record;
    arm_tag <= head.tag;
    arm_enable <= next_enable;
    arm_deadline <= next_deadline;
  end

  // response capture
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= bind_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= bind_rsp_tag;
    rsp_ok <= bind_rsp_ok;
    rsp_addr <= bind_rsp_addr;
    rsp_port <= bind_rsp_port;
  end

  // A response is stale when its tag is free, parked, or being parked in this cycle.
  logic park_arriving;

  always_comb begin
    park_arriving = 1'b0;
    for (int c = 0; c < P; c++) begin
      park_arriving = park_arriving || (park_valid[c] && (park_tag[c] == rsp_tag));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_event <= 1'b0;
    end else begin
      stale_event <= rsp_valid && (!busy[rsp_tag] || parked[rsp_tag] || park_arriving);
    end
  end

  // tag states
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      parked <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        logic parking;
        parking = 1'b0;
        for (int c = 0; c < P; c++) begin
          parking = parking || (park_valid[c] && (park_tag[c] == TAG_W'(t)));
        end
        if (answered[t]) begin
          busy[t] <= 1'b0;
          parked[t] <= 1'b0;
        end else if (granting && free_onehot[t]) begin
          busy[t] <= 1'b1;
          parked[t] <= 1'b0;
        end else if (parking) begin
          parked[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (grant_drained == drained);
      assert (grant_free_any == free_any);
      assert (grant_skid_valid == skid_valid);
    end
  end

endmodule
