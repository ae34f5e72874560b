// Unsigned 18x18 multiplier in three stages: operands, carry-save rows and product.
module amc_prune_mult (
  input  logic        clk,
  input  logic [17:0] operand_a,
  input  logic [17:0] operand_b,
  output logic [35:0] product
);

  // OPERANDS
  // The issue multiplexer and its select fan-out get a stage of their own.
  logic [17:0] factor_a;
  logic [17:0] factor_b;

  always_ff @(posedge clk) begin
    factor_a <= operand_a;
    factor_b <= operand_b;
  end

  // PARTIAL PRODUCTS
  // The 18 rows are reduced to two by levels of 3:2 counters.
  logic [17:0][35:0] rows;
  logic [35:0]       partial_sum;
  logic [35:0]       partial_carry;

  always_comb begin
    logic [17:0][35:0] current;
    logic [17:0][35:0] reduced;
    int count;
    int used;
    for (int j = 0; j < 18; j++) begin
      rows[j] = factor_b[j] ? (36'(factor_a) << j) : 36'd0;
    end
    current = rows;
    count   = 18;
    for (int level = 0; level < 6; level++) begin
      reduced = '0;
      used    = 0;
      for (int i = 0; i < 6; i++) begin
        if (3 * i + 2 < count) begin
          reduced[2*i]   = current[3*i] ^ current[3*i+1] ^ current[3*i+2];
          reduced[2*i+1] = ((current[3*i] & current[3*i+1]) | (current[3*i] & current[3*i+2]) |
                            (current[3*i+1] & current[3*i+2])) << 1;
          used = used + 2;
        end
      end
      for (int i = 0; i < 18; i++) begin
        if (i >= 3 * (count / 3) && i < count) begin
          reduced[used+i-3*(count/3)] = current[i];
        end
      end
      count   = used + count - 3 * (count / 3);
      current = reduced;
    end
    partial_sum   = current[0];
    partial_carry = current[1];
  end

  // The low 12 bits of the product are resolved here, and their carry goes with the upper rows.
  logic [12:0] low_sum;
  logic [11:0] product_low;
  logic        low_carry;
  logic [23:0] upper_sum;
  logic [23:0] upper_carry;

  assign low_sum = {1'b0, partial_sum[11:0]} + {1'b0, partial_carry[11:0]};

  always_ff @(posedge clk) begin
    product_low <= low_sum[11:0];
    low_carry   <= low_sum[12];
    upper_sum   <= partial_sum[35:12];
    upper_carry <= partial_carry[35:12];
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= {upper_sum + upper_carry + 24'(low_carry), product_low};
  end

endmodule
