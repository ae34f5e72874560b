// Per-block moment sums of the symbol stream, with a hand-over register for pruning.
module amc_moments (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        blk_start,
  input  logic [15:0] blk_var,
  input  logic [7:0]  blk_tag,
  input  logic        sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic        blk_end,
  input  logic        blk_drop,
  output logic        acc_free,
  output logic        sums_valid,
  input  logic        sums_take,
  output logic [34:0] sum_p,
  output logic [33:0] sum_a,
  output logic [34:0] sum_b,
  output logic [41:0] sum_x4,
  output logic [41:0] sum_q4,
  output logic [40:0] sum_q6,
  output logic [15:0] sums_var,
  output logic [7:0]  sums_tag
);

  localparam int DEPTH = 7;

  // BLOCK CONTROL
  logic             in_block;
  logic             closing;      // last symbol seen, sums not yet handed over
  logic             drained;      // last symbol accumulated
  logic [DEPTH:1]   stage_valid;
  logic [DEPTH:1]   stage_last;
  logic             hand_free;
  logic             hand_over;
  logic             kill;

  assign kill      = blk_drop & in_block;
  assign hand_free = !sums_valid || sums_take;
  assign hand_over = drained && hand_free;
  assign acc_free  = !in_block && !closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block    <= 1'b0;
      closing     <= 1'b0;
      drained     <= 1'b0;
      stage_valid <= '0;
      stage_last  <= '0;
      sums_valid  <= 1'b0;
    end else begin
      if (blk_start) begin
        in_block <= 1'b1;
      end else if (kill || (sym_valid && blk_end)) begin
        in_block <= 1'b0;
      end

      if (sym_valid && blk_end && in_block) begin
        closing <= 1'b1;
      end else if (hand_over) begin
        closing <= 1'b0;
      end

      if (stage_valid[DEPTH] && stage_last[DEPTH]) begin
        drained <= 1'b1;
      end else if (hand_over) begin
        drained <= 1'b0;
      end

      if (kill) begin
        stage_valid <= '0;
        stage_last  <= '0;
      end else begin
        stage_valid <= {stage_valid[DEPTH-1:1], sym_valid & in_block};
        stage_last  <= {stage_last[DEPTH-1:1], sym_valid & in_block & blk_end};
      end

      if (hand_over) begin
        sums_valid <= 1'b1;
      end else if (sums_take) begin
        sums_valid <= 1'b0;
      end
    end
  end

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = blk_start || in_block || (|stage_valid) || hand_over;

  amc_clock_gate u_cg (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // STAGE 1: INPUT CAPTURE
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;

  always_ff @(posedge gated_clk) begin
    in_i <= sym_i;
    in_q <= sym_q;
  end

  // STAGE 2: COMPONENT PRODUCTS
  logic signed [23:0] ii_full;
  logic signed [23:0] qq_full;
  logic signed [23:0] iq_full;
  logic        [22:0] square_i;     // I*I, at most 2^22
  logic        [22:0] square_q;
  logic signed [23:0] iq_product;

  assign ii_full = in_i * in_i;
  assign qq_full = in_q * in_q;
  assign iq_full = in_i * in_q;

  always_ff @(posedge gated_clk) begin
    square_i   <= ii_full[22:0];
    square_q   <= qq_full[22:0];
    iq_product <= iq_full;
  end

  // STAGE 3: P, A, B
  logic        [23:0] term_p;
  logic signed [23:0] term_a;
  logic signed [24:0] term_b;
  logic        [22:0] iq_magnitude; // at most 2^22

  always_ff @(posedge gated_clk) begin
    term_p       <= {1'b0, square_i} + {1'b0, square_q};
    term_a       <= $signed({1'b0, square_i}) - $signed({1'b0, square_q});
    term_b       <= {iq_product, 1'b0};
    iq_magnitude <= iq_product[23] ? 23'(-iq_product) : iq_product[22:0];
  end

  // STAGE 4: SQUARE PARTIAL PRODUCTS
  // Both squares are split into 12-bit halves so that no multiplier is wider than 12x12.
  logic [23:0] p_high_high;
  logic [23:0] p_high_low;
  logic [23:0] p_low_low;
  logic [21:0] z_high_high;
  logic [22:0] z_high_low;
  logic [23:0] z_low_low;
  logic [23:0] p_stage4;

  always_ff @(posedge gated_clk) begin
    p_high_high <= term_p[23:12] * term_p[23:12];
    p_high_low  <= term_p[23:12] * term_p[11:0];
    p_low_low   <= term_p[11:0] * term_p[11:0];
    z_high_high <= iq_magnitude[22:12] * iq_magnitude[22:12];
    z_high_low  <= iq_magnitude[22:12] * iq_magnitude[11:0];
    z_low_low   <= iq_magnitude[11:0] * iq_magnitude[11:0];
    p_stage4    <= term_p;
  end

  // STAGE 5: SQUARES
  logic [46:0] p_square;          // p*p
  logic [44:0] z_square;          // (I*Q)^2
  logic [23:0] p_stage5;

  always_ff @(posedge gated_clk) begin
    p_square <= {p_high_high[22:0], 24'd0} + {10'd0, p_high_low, 13'd0} + {23'd0, p_low_low};
    z_square <= {z_high_high[20:0], 24'd0} + {9'd0, z_high_low, 13'd0} + {21'd0, z_low_low};
    p_stage5 <= p_stage4;
  end

  // STAGE 6: X4 AND Q6 PARTIAL PRODUCTS
  // a*a - b*b is formed as p*p - 8*(I*Q)^2, which needs one square fewer.
  logic        [30:0] q4;
  logic signed [47:0] x4_full;
  logic signed [31:0] x4;
  logic        [38:0] q6_high;
  logic        [38:0] q6_mid;
  logic        [38:0] q6_low;

  assign q4      = p_square[46:16];
  assign x4_full = $signed({1'b0, p_square}) - $signed({z_square, 3'd0});

  always_ff @(posedge gated_clk) begin
    x4      <= x4_full[47:16];
    q6_high <= q4 * p_stage5[23:16];
    q6_mid  <= q4 * p_stage5[15:8];
    q6_low  <= q4 * p_stage5[7:0];
  end

  // STAGE 7: Q6
  logic [54:0] q6_full;
  logic [29:0] q6;

  assign q6_full = {q6_high, 16'd0} + {8'd0, q6_mid, 8'd0} + {16'd0, q6_low};

  always_ff @(posedge gated_clk) begin
    q6 <= q6_full[53:24];
  end

  // ACCUMULATORS
  // The sums of a and b wrap at their port widths. Only a block whose every symbol is (-2048, 0)
  // reaches 2^33 in S(a), and only an all (-2048, -2048) block reaches 2^34 in S(b). The wrapped
  // value gives the same |M >> 6| in pruning, so the port widths are kept.
  logic        [34:0] acc_p;
  logic signed [33:0] acc_a;
  logic signed [34:0] acc_b;
  logic signed [41:0] acc_x4;
  logic        [41:0] acc_q4;
  logic        [40:0] acc_q6;
  logic        [15:0] acc_var;
  logic        [7:0]  acc_tag;

  always_ff @(posedge gated_clk) begin
    if (blk_start) begin
      acc_p   <= '0;
      acc_a   <= '0;
      acc_b   <= '0;
      acc_x4  <= '0;
      acc_q4  <= '0;
      acc_q6  <= '0;
      acc_var <= blk_var;
      acc_tag <= blk_tag;
    end else begin
      if (stage_valid[3]) begin
        acc_p <= acc_p + 35'(term_p);
        acc_a <= acc_a + 34'(term_a);
        acc_b <= acc_b + 35'(term_b);
      end
      if (stage_valid[5]) begin
        acc_q4 <= acc_q4 + 42'(q4);
      end
      if (stage_valid[6]) begin
        acc_x4 <= acc_x4 + 42'(x4);
      end
      if (stage_valid[7]) begin
        acc_q6 <= acc_q6 + 41'(q6);
      end
    end
  end

  // HAND-OVER REGISTER
  always_ff @(posedge gated_clk) begin
    if (hand_over) begin
      sum_p    <= acc_p;
      sum_a    <= acc_a;
      sum_b    <= acc_b;
      sum_x4   <= acc_x4;
      sum_q4   <= acc_q4;
      sum_q6   <= acc_q6;
      sums_var <= acc_var;
      sums_tag <= acc_tag;
    end
  end

endmodule
