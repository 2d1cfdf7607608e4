// Sklansky prefix adder, optionally with the end-around carry of a ones' complement sum
//
// The group generate of every prefix level is a kept net. Without them the
// mapper folds the tree back into a ripple chain that meets its own delay
// target but not the placed one. The propagate terms are kept only where
// KEEP_PROPAGATE asks for it, because the mapper may then chain them, and
// keeping them costs cells.
module alg_prefix_add #(
  parameter int WIDTH = 16,
  parameter bit END_AROUND = 1'b0,
  parameter bit KEEP_PROPAGATE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] generate_bits;

  assign propagate_bits = a ^ b;
  assign generate_bits = a & b;

  // prefix levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : g_first
      assign group_generate = generate_bits;
      assign group_propagate = propagate_bits;
    end else begin : g_next
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        localparam int SPAN = 1 << (level - 1);
        localparam int SOURCE = ((bit_index / SPAN) * SPAN) - 1;

        if (((bit_index / SPAN) % 2) == 1) begin : g_merge
          assign group_generate[bit_index] = g_level[level-1].group_generate[bit_index] |
                                             (g_level[level-1].group_propagate[bit_index] &
                                              g_level[level-1].group_generate[SOURCE]);
          if (KEEP_PROPAGATE) begin : g_kept
            (* keep *) logic merged;

            assign merged = g_level[level-1].group_propagate[bit_index] &
                            g_level[level-1].group_propagate[SOURCE];
            assign group_propagate[bit_index] = merged;
          end else begin : g_free
            assign group_propagate[bit_index] = g_level[level-1].group_propagate[bit_index] &
                                                g_level[level-1].group_propagate[SOURCE];
          end
        end else begin : g_pass
          assign group_generate[bit_index] = g_level[level-1].group_generate[bit_index];
          assign group_propagate[bit_index] = g_level[level-1].group_propagate[bit_index];
        end
      end
    end
  end

  // carries
  (* keep *) logic         carry_first;
  logic [WIDTH-1:0]        carry;
  logic [WIDTH-1:0]        prefix_generate;
  logic [WIDTH-1:0]        prefix_propagate;

  assign prefix_generate = g_level[LEVELS].group_generate;
  assign prefix_propagate = g_level[LEVELS].group_propagate;

  // The end-around carry is the carry out of the whole word, which a second
  // carry can never follow.
  assign carry_first = END_AROUND ? prefix_generate[WIDTH-1] : carry_in;
  assign carry[0] = carry_first;

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_carry
    assign carry[bit_index] = prefix_generate[bit_index-1] | (prefix_propagate[bit_index-1] & carry_first);
  end

  assign sum = propagate_bits ^ carry;
  assign carry_out = prefix_generate[WIDTH-1] | (prefix_propagate[WIDTH-1] & carry_first);

endmodule
