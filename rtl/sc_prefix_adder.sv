// Kogge-Stone adder

module sc_prefix_adder #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // combine generate and propagate over doubling spans
  always_comb begin
    logic [WIDTH-1:0] carry_generate;
    logic [WIDTH-1:0] carry_propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    group_generate  = carry_generate;
    group_propagate = carry_propagate;
    for (int level = 0; level < LEVELS; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int position = 1 << level; position < WIDTH; position++) begin
        next_generate[position]  = group_generate[position]
                                   | (group_propagate[position] & group_generate[position - (1 << level)]);
        next_propagate[position] = group_propagate[position] & group_propagate[position - (1 << level)];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    sum = carry_propagate ^ {group_generate[WIDTH-2:0], 1'b0};
  end

endmodule
