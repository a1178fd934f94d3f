// Parallel-prefix adder
module idwt_prefix_adder #(
  parameter WIDTH = 41
) (
  input [WIDTH-1:0] a,
  input [WIDTH-1:0] b,
  output reg [WIDTH-1:0] sum
);

  // Sklansky carry tree with six levels, enough for 64 bits. The adders that
  // close the lifting loop and the product stages use it, so their depth
  // does not depend on how synthesis maps a plain add. A level only changes
  // bits whose sources lie in an earlier block, so each level is updated in
  // place.
  reg [WIDTH-1:0] carry_generate;
  reg [WIDTH-1:0] carry_propagate;
  integer level;
  integer index;
  integer source;

  always @(*) begin
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (level = 0; level < 6; level = level + 1) begin
      for (index = 0; index < WIDTH; index = index + 1) begin
        if (((index >> level) & 1) == 1) begin
          source = ((index >> level) << level) - 1;
          carry_generate[index] = carry_generate[index] | (carry_propagate[index] & carry_generate[source]);
          carry_propagate[index] = carry_propagate[index] & carry_propagate[source];
        end
      end
    end
    sum = a ^ b ^ {carry_generate[WIDTH-2:0], 1'b0};
  end

endmodule
