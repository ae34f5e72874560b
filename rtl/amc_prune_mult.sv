// Unsigned 18x18 multiplier with a partial-product register and a product register.
module amc_prune_mult (
  input  logic        clk,
  input  logic [17:0] operand_a,
  input  logic [17:0] operand_b,
  output logic [35:0] product
);

  // PARTIAL PRODUCTS
  // The operands come straight from the issue multiplexer, so the stage holds two 18x9 products.
  logic [26:0] partial_high;
  logic [26:0] partial_low;

  always_ff @(posedge clk) begin
    partial_high <= operand_a * operand_b[17:9];
    partial_low  <= operand_a * operand_b[8:0];
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= {partial_high, 9'd0} + {9'd0, partial_low};
  end

endmodule
