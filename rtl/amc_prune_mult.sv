// Unsigned 35x18 multiplier with operand, partial-product and product registers.
module amc_prune_mult (
  input  logic        clk,
  input  logic [34:0] operand_a,
  input  logic [17:0] operand_b,
  output logic [52:0] product
);

  // OPERANDS
  logic [34:0] reg_a;
  logic [17:0] reg_b;

  always_ff @(posedge clk) begin
    reg_a <= operand_a;
    reg_b <= operand_b;
  end

  // PARTIAL PRODUCTS
  // The wide operand is cut into 12-bit slices so that every multiplier is 12x18 at most.
  logic [28:0] partial_high;
  logic [29:0] partial_mid;
  logic [29:0] partial_low;

  always_ff @(posedge clk) begin
    partial_high <= reg_a[34:24] * reg_b;
    partial_mid  <= reg_a[23:12] * reg_b;
    partial_low  <= reg_a[11:0] * reg_b;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= {partial_high, 24'd0} + {11'd0, partial_mid, 12'd0} + {23'd0, partial_low};
  end

endmodule
