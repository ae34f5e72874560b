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
  output logic [34:0] sum_a,
  output logic [35:0] sum_b,
  output logic [41:0] sum_x4,
  output logic [41:0] sum_q4,
  output logic [40:0] sum_q6,
  output logic [15:0] sums_var,
  output logic [7:0]  sums_tag
);

  localparam int DEPTH = 6;

  // Square of a 13-bit two's complement value from folded partial-product rows. For a negative
  // value the ones' complement m = -x - 1 is squared, and x*x = m*m + 2*m + 1. Each cross term
  // m[i]*m[j] with i < j is placed once at weight i+j+1. Narrower operands are extended, and the
  // constant rows are removed in synthesis.
  function automatic logic [24:0] square_of(input logic [12:0] value);
    logic [11:0] magnitude;
    logic [24:0] row;
    logic [24:0] square;
    magnitude = value[11:0] ^ {12{value[12]}};
    square    = value[12] ? {12'd0, magnitude, 1'b1} : 25'd0;
    for (int i = 0; i < 12; i++) begin
      row = '0;
      row[2*i] = magnitude[i];
      for (int j = i + 1; j < 12; j++) begin
        row[i+j+1] = magnitude[i] & magnitude[j];
      end
      square = square + row;
    end
    return square;
  endfunction

  // BLOCK CONTROL
  logic           in_block;
  logic           closing;      // last symbol seen, sums not yet handed over
  logic           drained;      // last symbol accumulated
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_last;
  logic           hand_free;
  logic           hand_over;
  logic           kill;
  logic           accept;

  assign kill      = blk_drop & in_block;
  assign accept    = sym_valid & in_block;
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

      if (accept && blk_end) begin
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
        stage_valid <= {stage_valid[DEPTH-1:1], accept};
        stage_last  <= {stage_last[DEPTH-1:1], accept & blk_end};
      end

      if (hand_over) begin
        sums_valid <= 1'b1;
      end else if (sums_take) begin
        sums_valid <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  // The pipeline registers load on every edge of gated_clk. Each accumulator group and the
  // hand-over register has its own gate, so none of them needs a load multiplexer.
  logic gated_clk;
  logic start_clk;
  logic low_clk;
  logic fourth_clk;
  logic sixth_clk;
  logic hand_clk;

  amc_clock_gate u_cg (
    .clk       (clk),
    .enable    (blk_start || in_block || (|stage_valid)),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  amc_clock_gate u_cg_start (
    .clk       (clk),
    .enable    (blk_start),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  amc_clock_gate u_cg_low (
    .clk       (clk),
    .enable    (blk_start || stage_valid[1]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  amc_clock_gate u_cg_fourth (
    .clk       (clk),
    .enable    (blk_start || stage_valid[4]),
    .test_mode (test_mode),
    .gated_clk (fourth_clk)
  );

  amc_clock_gate u_cg_sixth (
    .clk       (clk),
    .enable    (blk_start || stage_valid[6]),
    .test_mode (test_mode),
    .gated_clk (sixth_clk)
  );

  amc_clock_gate u_cg_hand (
    .clk       (clk),
    .enable    (hand_over),
    .test_mode (test_mode),
    .gated_clk (hand_clk)
  );

  // STAGE 1: COMPONENT SQUARES
  // sym_i and sym_q are parser flop outputs and feed the squarers without an input capture stage.
  // b = 2*I*Q is taken as (I+Q)^2 - p, so the stage holds three squarers and no general multiplier.
  logic signed [12:0] sum_iq;
  logic        [22:0] square_i;     // I*I, at most 2^22
  logic        [22:0] square_q;
  logic        [24:0] square_s;     // (I+Q)^2, at most 2^24

  assign sum_iq = $signed(sym_i) + $signed(sym_q);

  always_ff @(posedge gated_clk) begin
    square_i <= 23'(square_of(13'($signed(sym_i))));
    square_q <= 23'(square_of(13'($signed(sym_q))));
    square_s <= square_of(sum_iq);
  end

  // STAGE 2: P, A, B
  logic        [23:0] term_p;
  logic signed [23:0] term_a;
  logic signed [24:0] term_b;
  logic        [23:0] p_stage2;
  logic        [22:0] abs_a;        // |a| <= 2^22
  logic        [22:0] abs_h;        // |b/2| <= 2^22

  assign term_p = {1'b0, square_i} + {1'b0, square_q};
  assign term_a = $signed({1'b0, square_i}) - $signed({1'b0, square_q});
  assign term_b = 25'($signed({1'b0, square_s}) - $signed({1'b0, term_p}));

  always_ff @(posedge gated_clk) begin
    p_stage2 <= term_p;
    abs_a    <= term_a[23] ? 23'(-term_a) : term_a[22:0];
    abs_h    <= term_b[24] ? 23'(-(term_b >>> 1)) : term_b[23:1];
  end

  // STAGE 3: PARTIAL SQUARES OF A AND B/2
  // Each square is split at bit 12 into two squares and one cross product, which fits one stage.
  logic [21:0] a_high;              // |a|[22:12]^2
  logic [22:0] a_cross;             // |a|[22:12] * |a|[11:0]
  logic [23:0] a_low;               // |a|[11:0]^2
  logic [21:0] h_high;
  logic [22:0] h_cross;
  logic [23:0] h_low;
  logic [23:0] p_stage3;

  always_ff @(posedge gated_clk) begin
    a_high   <= 22'(square_of({2'b0, abs_a[22:12]}));
    a_cross  <= abs_a[22:12] * abs_a[11:0];
    a_low    <= 24'(square_of({1'b0, abs_a[11:0]}));
    h_high   <= 22'(square_of({2'b0, abs_h[22:12]}));
    h_cross  <= abs_h[22:12] * abs_h[11:0];
    h_low    <= 24'(square_of({1'b0, abs_h[11:0]}));
    p_stage3 <= p_stage2;
  end

  // STAGE 4: X4 AND Q4
  // p*p = a*a + b*b exactly, so q4 needs no square of its own.
  logic        [46:0] square_a;
  logic        [46:0] square_h;
  logic        [46:0] q4_full;
  logic signed [47:0] x4_full;
  logic        [30:0] q4_stage4;
  logic signed [31:0] x4_stage4;
  logic        [22:0] p_stage4;     // p below 2^23
  logic               p_full_scale; // p = 2^23, so q4 = 2^30

  assign square_a = {a_high, 24'd0} + {10'd0, a_cross, 13'd0} + {23'd0, a_low};
  assign square_h = {h_high, 24'd0} + {10'd0, h_cross, 13'd0} + {23'd0, h_low};
  assign q4_full  = square_a + {square_h[44:0], 2'b0};
  assign x4_full  = $signed({1'b0, square_a}) - $signed({1'b0, square_h[44:0], 2'b0});

  always_ff @(posedge gated_clk) begin
    q4_stage4    <= q4_full[46:16];
    x4_stage4    <= x4_full[47:16];
    p_stage4     <= p_stage3[22:0];
    p_full_scale <= p_stage3[23];
  end

  // STAGE 5: Q6 PARTIAL PRODUCTS
  // p reaches 2^23 and q4 reaches 2^30 only for the symbol (-2048, -2048), which is carried as a
  // flag so that the product is 30x23. It is cut into four 30x6 products to keep the stage short,
  // and bits [5:0] of the lowest one are dropped because they cannot carry into bit 24 of the sum.
  logic [34:0] q6_part3;
  logic [35:0] q6_part2;
  logic [35:0] q6_part1;
  logic [29:0] q6_part0;
  logic [35:0] q6_part0_full;
  logic        q6_full_scale;

  assign q6_part0_full = q4_stage4[29:0] * p_stage4[5:0];

  always_ff @(posedge gated_clk) begin
    q6_part3      <= q4_stage4[29:0] * p_stage4[22:18];
    q6_part2      <= q4_stage4[29:0] * p_stage4[17:12];
    q6_part1      <= q4_stage4[29:0] * p_stage4[11:6];
    q6_part0      <= q6_part0_full[35:6];
    q6_full_scale <= p_full_scale;
  end

  // STAGE 6: Q6
  // The q6 sum gets its own stage, so the accumulator below is a plain two-input add.
  logic [46:0] q6_full;            // q4*p / 2^6
  logic [29:0] q6;                  // q6 at most 2^29

  assign q6_full = {q6_part3, 12'd0} + {5'd0, q6_part2, 6'd0} + {11'd0, q6_part1} + {17'd0, q6_part0};

  always_ff @(posedge gated_clk) begin
    q6        <= q6_full_scale ? 30'h2000_0000 : {1'b0, q6_full[46:18]};
  end

  // ACCUMULATORS
  logic        [34:0] acc_p;
  logic signed [34:0] acc_a;
  logic        [35:0] acc_s;        // sum of (I+Q)^2
  logic signed [41:0] acc_x4;
  logic        [41:0] acc_q4;
  logic        [40:0] acc_q6;
  logic        [15:0] acc_var;
  logic        [7:0]  acc_tag;

  always_ff @(posedge start_clk) begin
    acc_var <= blk_var;
    acc_tag <= blk_tag;
  end

  always_ff @(posedge low_clk) begin
    if (blk_start) begin
      acc_p <= '0;
      acc_a <= '0;
      acc_s <= '0;
    end else begin
      acc_p <= acc_p + 35'(term_p);
      acc_a <= acc_a + 35'(term_a);
      acc_s <= acc_s + 36'(square_s);
    end
  end

  always_ff @(posedge fourth_clk) begin
    if (blk_start) begin
      acc_x4 <= '0;
      acc_q4 <= '0;
    end else begin
      acc_x4 <= acc_x4 + 42'(x4_stage4);
      acc_q4 <= acc_q4 + 42'(q4_stage4);
    end
  end

  always_ff @(posedge sixth_clk) begin
    if (blk_start) begin
      acc_q6 <= '0;
    end else begin
      acc_q6 <= acc_q6 + 41'(q6);
    end
  end

  // HAND-OVER REGISTER
  // S(b) = S((I+Q)^2) - S(p), which keeps a four-input add out of the second stage.
  always_ff @(posedge hand_clk) begin
    sum_p    <= acc_p;
    sum_a    <= acc_a;
    sum_b    <= acc_s - 36'(acc_p);
    sum_x4   <= acc_x4;
    sum_q4   <= acc_q4;
    sum_q6   <= acc_q6;
    sums_var <= acc_var;
    sums_tag <= acc_tag;
  end

endmodule
