// Three-operand add with a carry in: a carry-save step, then two halves with a carry select
module alg_add3 #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [WIDTH-1:0] bits;
  logic [WIDTH-1:0] carries;
  logic [LOW:0]     low;
  logic [HIGH-1:0]  high;
  logic [HIGH-1:0]  high_carry;

  assign bits = a ^ b ^ c;
  assign carries = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]),
                    carry_in};

  assign low = {1'b0, bits[LOW-1:0]} + {1'b0, carries[LOW-1:0]};
  assign high = bits[WIDTH-1:LOW] + carries[WIDTH-1:LOW];
  assign high_carry = bits[WIDTH-1:LOW] + carries[WIDTH-1:LOW] + {{(HIGH-1){1'b0}}, 1'b1};
  assign sum = {low[LOW] ? high_carry : high, low[LOW-1:0]};

endmodule
