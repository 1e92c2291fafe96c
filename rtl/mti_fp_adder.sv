// Sklansky parallel-prefix adder
module mti_fp_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;

  assign propagate = a ^ b;

  // Group generate and propagate from the bottom of each 2^level block.
  // ABC's dc2 rewrite (in Yosys's default abc script) folds this tree back
  // into a ripple carry, so the mapping script must leave dc2 out.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : g_bit
      assign group_generate = a & b;
      assign group_propagate = propagate;
    end else begin : g_span
      localparam int SPAN = 1 << (level - 1);

      for (genvar position = 0; position < WIDTH; position++) begin : g_node
        // Upper half of each 2^level block takes the top of the lower half
        localparam int SOURCE = ((position / SPAN) * SPAN) - 1;

        if ((position / SPAN) % 2 == 0) begin : g_copy
          assign group_generate[position] = g_level[level-1].group_generate[position];
          assign group_propagate[position] = g_level[level-1].group_propagate[position];
        end else begin : g_merge
          assign group_generate[position] = g_level[level-1].group_generate[position]
                                          | (g_level[level-1].group_propagate[position]
                                             & g_level[level-1].group_generate[SOURCE]);
          assign group_propagate[position] = g_level[level-1].group_propagate[position]
                                           & g_level[level-1].group_propagate[SOURCE];
        end
      end
    end
  end

  logic [WIDTH-1:0] carry;

  // Carry into each bit
  always_comb begin
    carry[0] = carry_in;
    for (int position = 1; position < WIDTH; position++) begin
      carry[position] = g_level[LEVELS].group_generate[position-1]
                      | (g_level[LEVELS].group_propagate[position-1] & carry_in);
    end
    sum = propagate ^ carry;
  end

endmodule
