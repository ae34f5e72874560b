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

  localparam int DEPTH = 11;

  // ARITHMETIC HELPERS
  // The flow maps every adder to a ripple chain of about 0.2 ns per bit at the slow corner, so
  // no stage below carries more than about 24 bits. Wide sums are split into a low part with a
  // registered carry and a high part one stage later.

  // Reduces up to 24 rows with levels of 3:2 counters. Seven levels leave two rows, five leave at
  // most four. Unused rows are zero and fold away.
  function automatic logic [23:0][63:0] reduce(input logic [23:0][63:0] rows, input int levels);
    logic [23:0][63:0] current;
    logic [23:0][63:0] reduced;
    int count;
    int used;
    current = rows;
    count   = 24;
    for (int level = 0; level < levels; level++) begin
      reduced = '0;
      used    = 0;
      for (int i = 0; i < 8; i++) begin
        if (3 * i + 2 < count) begin
          reduced[2*i]   = current[3*i] ^ current[3*i+1] ^ current[3*i+2];
          reduced[2*i+1] = ((current[3*i] & current[3*i+1]) | (current[3*i] & current[3*i+2]) |
                            (current[3*i+1] & current[3*i+2])) << 1;
          used = used + 2;
        end
      end
      for (int i = 0; i < 24; i++) begin
        if (i >= 3 * (count / 3) && i < count) begin
          reduced[used+i-3*(count/3)] = current[i];
        end
      end
      count   = used + count - 3 * (count / 3);
      current = reduced;
    end
    return current;
  endfunction

  function automatic logic [1:0][63:0] compress(input logic [23:0][63:0] rows);
    logic [23:0][63:0] reduced;
    reduced = reduce(rows, 7);
    return {reduced[1], reduced[0]};
  endfunction

  function automatic logic [63:0] sum_rows(input logic [23:0][63:0] rows);
    logic [1:0][63:0] pair;
    pair = compress(rows);
    return pair[0] + pair[1];
  endfunction

  // Square of m, or of -(m+1) when negative is set, from folded partial-product rows. Each cross
  // term m[i]*m[j] with i < j is placed once at weight i+j+1, and (m+1)^2 = m*m + 2*m + 1.
  function automatic logic [23:0][63:0] square_rows(input logic [11:0] magnitude, input logic negative);
    logic [23:0][63:0] rows;
    rows = '0;
    for (int i = 0; i < 12; i++) begin
      rows[i][2*i] = magnitude[i];
      for (int j = i + 1; j < 12; j++) begin
        rows[i][i+j+1] = magnitude[i] & magnitude[j];
      end
    end
    rows[12] = negative ? 64'({magnitude, 1'b1}) : 64'd0;
    return rows;
  endfunction

  function automatic logic [25:0] square_of(input logic [11:0] magnitude, input logic negative);
    return 26'(sum_rows(square_rows(magnitude, negative)));
  endfunction

  function automatic logic [16:0] product_of(input logic [10:0] x, input logic [5:0] y);
    logic [23:0][63:0] rows;
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      rows[j] = y[j] ? (64'(x) << j) : 64'd0;
    end
    return 17'(sum_rows(rows));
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
  // The pipeline registers load on every edge of gated_clk. Each accumulator part and the
  // hand-over register has its own gate, so none of them needs a load multiplexer. The high part
  // of an accumulator loads one stage after its low part and takes the carry that it left.
  logic gated_clk;
  logic start_clk;
  logic second_clk;
  logic second_high_clk;
  logic fourth_clk;
  logic fourth_high_clk;
  logic sixth_clk;
  logic sixth_high_clk;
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

  amc_clock_gate u_cg_second (
    .clk       (clk),
    .enable    (blk_start || stage_valid[3]),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  amc_clock_gate u_cg_second_high (
    .clk       (clk),
    .enable    (blk_start || stage_valid[4]),
    .test_mode (test_mode),
    .gated_clk (second_high_clk)
  );

  amc_clock_gate u_cg_fourth (
    .clk       (clk),
    .enable    (blk_start || stage_valid[8]),
    .test_mode (test_mode),
    .gated_clk (fourth_clk)
  );

  amc_clock_gate u_cg_fourth_high (
    .clk       (clk),
    .enable    (blk_start || stage_valid[9]),
    .test_mode (test_mode),
    .gated_clk (fourth_high_clk)
  );

  amc_clock_gate u_cg_sixth (
    .clk       (clk),
    .enable    (blk_start || stage_valid[10]),
    .test_mode (test_mode),
    .gated_clk (sixth_clk)
  );

  amc_clock_gate u_cg_sixth_high (
    .clk       (clk),
    .enable    (blk_start || stage_valid[11]),
    .test_mode (test_mode),
    .gated_clk (sixth_high_clk)
  );

  amc_clock_gate u_cg_hand (
    .clk       (clk),
    .enable    (hand_over),
    .test_mode (test_mode),
    .gated_clk (hand_clk)
  );

  // STAGE 1: INPUT CAPTURE
  // The parser word register also feeds the buffer and the configuration path, so it drives only
  // these flops here. Values are held as ones' complement magnitude and sign for the squarers.
  logic signed [12:0] sum_iq;
  logic        [11:0] magnitude_i;
  logic        [11:0] magnitude_q;
  logic        [11:0] magnitude_s;  // |I+Q| in ones' complement
  logic               negative_i;
  logic               negative_q;
  logic               negative_s;

  assign sum_iq = $signed(sym_i) + $signed(sym_q);

  always_ff @(posedge gated_clk) begin
    magnitude_i <= sym_i ^ {12{sym_i[11]}};
    magnitude_q <= sym_q ^ {12{sym_q[11]}};
    magnitude_s <= sum_iq[11:0] ^ {12{sum_iq[12]}};
    negative_i  <= sym_i[11];
    negative_q  <= sym_q[11];
    negative_s  <= sum_iq[12];
  end

  // STAGE 2: COMPONENT SQUARES
  // b = 2*I*Q is taken as (I+Q)^2 - p, so the stage holds three squarers and no general multiplier.
  logic [22:0] square_i;            // I*I, at most 2^22
  logic [22:0] square_q;
  logic [24:0] square_s;            // (I+Q)^2, at most 2^24

  always_ff @(posedge gated_clk) begin
    square_i <= 23'(square_of(magnitude_i, negative_i));
    square_q <= 23'(square_of(magnitude_q, negative_q));
    square_s <= 25'(square_of(magnitude_s, negative_s));
  end

  // STAGE 3: P, A, B
  logic        [23:0] p_stage3;
  logic signed [23:0] a_stage3;
  logic signed [24:0] b_stage3;
  logic [23:0][63:0]  b_rows;

  always_comb begin
    b_rows    = '0;
    b_rows[0] = 64'(square_s);
    b_rows[1] = ~64'(square_i);
    b_rows[2] = ~64'(square_q);
    b_rows[3] = 64'd2;
  end

  always_ff @(posedge gated_clk) begin
    p_stage3 <= {1'b0, square_i} + {1'b0, square_q};
    a_stage3 <= $signed({1'b0, square_i}) - $signed({1'b0, square_q});
    b_stage3 <= 25'(sum_rows(b_rows));
  end

  // STAGE 4: MAGNITUDES OF A AND B/2
  logic [23:0] p_stage4;
  logic [22:0] abs_a;               // |a| <= 2^22
  logic [22:0] abs_h;               // |b/2| <= 2^22
  logic [23:0] half_b;

  assign half_b = b_stage3[24:1];

  always_ff @(posedge gated_clk) begin
    p_stage4 <= p_stage3;
    abs_a    <= 23'((a_stage3 ^ {24{a_stage3[23]}}) + 24'(a_stage3[23]));
    abs_h    <= 23'((half_b ^ {24{half_b[23]}}) + 24'(half_b[23]));
  end

  // STAGE 5: PARTIAL SQUARES OF A AND B/2
  // Each square is split at bit 12 into two squares and a cross product, and the cross product
  // again at bit 6 of its low factor.
  // The 12-bit squares of the low halves are registered as carry-save rows and resolved by the
  // adder of stage 6, because their rows and carry chain together do not fit the 137 MHz cycle.
  logic [1:0][63:0] a_low_pair;
  logic [1:0][63:0] h_low_pair;
  logic [21:0] a_high;              // |a|[22:12]^2
  logic [16:0] a_cross_high;        // |a|[22:12] * |a|[11:6]
  logic [16:0] a_cross_low;         // |a|[22:12] * |a|[5:0]
  logic [23:0] a_low_sum;           // |a|[11:0]^2 = sum + carry
  logic [23:0] a_low_carry;
  logic [21:0] h_high;
  logic [16:0] h_cross_high;
  logic [16:0] h_cross_low;
  logic [23:0] h_low_sum;
  logic [23:0] h_low_carry;
  logic [23:0] p_stage5;

  assign a_low_pair = compress(square_rows(abs_a[11:0], 1'b0));
  assign h_low_pair = compress(square_rows(abs_h[11:0], 1'b0));

  always_ff @(posedge gated_clk) begin
    a_high       <= 22'(square_of({1'b0, abs_a[22:12]}, 1'b0));
    a_cross_high <= product_of(abs_a[22:12], abs_a[11:6]);
    a_cross_low  <= product_of(abs_a[22:12], abs_a[5:0]);
    a_low_sum    <= a_low_pair[0][23:0];
    a_low_carry  <= a_low_pair[1][23:0];
    h_high       <= 22'(square_of({1'b0, abs_h[22:12]}, 1'b0));
    h_cross_high <= product_of(abs_h[22:12], abs_h[11:6]);
    h_cross_low  <= product_of(abs_h[22:12], abs_h[5:0]);
    h_low_sum    <= h_low_pair[0][23:0];
    h_low_carry  <= h_low_pair[1][23:0];
    p_stage5     <= p_stage4;
  end

  // STAGE 6: LOW HALVES OF A^2 AND (B/2)^2
  // The cross terms sit at weight 2^13 and 2^19, and only their bits below 2^24 are added here.
  logic [23:0][63:0] a_square_rows;
  logic [23:0][63:0] h_square_rows;
  logic [23:0] a_square_low;
  logic [1:0]  a_square_carry;
  logic [21:0] a_high_stage6;
  logic [5:0]  a_cross_low_top;     // bits [16:11] of the low cross product
  logic [11:0] a_cross_high_top;    // bits [16:5] of the high cross product
  logic [23:0] h_square_low;
  logic [1:0]  h_square_carry;
  logic [21:0] h_high_stage6;
  logic [5:0]  h_cross_low_top;
  logic [11:0] h_cross_high_top;
  logic [23:0] p_stage6;

  always_comb begin
    a_square_rows    = '0;
    a_square_rows[0] = 64'(a_low_sum);
    a_square_rows[1] = 64'(a_low_carry);
    a_square_rows[2] = 64'({a_cross_low[10:0], 13'd0});
    a_square_rows[3] = 64'({a_cross_high[4:0], 19'd0});
    h_square_rows    = '0;
    h_square_rows[0] = 64'(h_low_sum);
    h_square_rows[1] = 64'(h_low_carry);
    h_square_rows[2] = 64'({h_cross_low[10:0], 13'd0});
    h_square_rows[3] = 64'({h_cross_high[4:0], 19'd0});
  end

  always_ff @(posedge gated_clk) begin
    {a_square_carry, a_square_low} <= 26'(sum_rows(a_square_rows));
    {h_square_carry, h_square_low} <= 26'(sum_rows(h_square_rows));
    a_high_stage6    <= a_high;
    a_cross_low_top  <= a_cross_low[16:11];
    a_cross_high_top <= a_cross_high[16:5];
    h_high_stage6    <= h_high;
    h_cross_low_top  <= h_cross_low[16:11];
    h_cross_high_top <= h_cross_high[16:5];
    p_stage6         <= p_stage5;
  end

  // STAGE 7: HIGH HALVES OF THE SQUARES, LOW HALVES OF X4 AND Q4
  // With s = 4*(b/2)^2 = b^2, the low halves of a^2 + s and a^2 - s need only the low halves of
  // the squares.
  logic [20:0] a_square_high;       // a^2 >> 24
  logic [20:0] h_square_high;       // (b/2)^2 >> 24
  logic [1:0]  h_square_top;        // bits [23:22] of (b/2)^2
  logic [23:0] shifted_low;         // bits [23:0] of b^2
  logic [23:0] sum_low;
  logic        sum_carry;
  logic [23:0] diff_low;
  logic        diff_borrow;
  logic [23:0] p_stage7;

  assign shifted_low = {h_square_low[21:0], 2'b0};

  always_ff @(posedge gated_clk) begin
    a_square_high           <= 21'(a_high_stage6 + 22'(a_cross_low_top) + 22'(a_cross_high_top) +
                               22'(a_square_carry));
    h_square_high           <= 21'(h_high_stage6 + 22'(h_cross_low_top) + 22'(h_cross_high_top) +
                               22'(h_square_carry));
    {sum_carry, sum_low}    <= {1'b0, a_square_low} + {1'b0, shifted_low};
    {diff_borrow, diff_low} <= {1'b0, a_square_low} - {1'b0, shifted_low};
    h_square_top            <= h_square_low[23:22];
    p_stage7                <= p_stage6;
  end

  // STAGE 8: X4 AND Q4
  // p*p = a*a + b*b exactly, so q4 needs no square of its own.
  logic        [22:0] shifted_high;  // b^2 >> 24
  logic        [30:0] q4_stage8;
  logic signed [31:0] x4_stage8;
  logic        [23:0] p_stage8;

  assign shifted_high = {h_square_high, h_square_top};

  always_ff @(posedge gated_clk) begin
    q4_stage8 <= {23'({2'b0, a_square_high} + shifted_high + 23'(sum_carry)), sum_low[23:16]};
    x4_stage8 <= {24'({3'b0, a_square_high} - {1'b0, shifted_high} - 24'(diff_borrow)), diff_low[23:16]};
    p_stage8  <= p_stage7;
  end

  // STAGE 9: Q6 PRODUCT AS FOUR ROWS
  // p reaches 2^23 and q4 reaches 2^30 only for the symbol (-2048, -2048), so the product is 30x23
  // and that symbol sets bit 53 of the first row, which gives q6 = 2^29. All rows are positive and
  // below 2^53, so the four add up to q4*p without wrapping.
  // The 23 product rows pass five of their seven counter levels here and the last two in stage 10,
  // because the full tree from the wide operand fan-out does not fit the 137 MHz cycle.
  logic [23:0][63:0] q6_rows;
  logic [23:0][63:0] q6_reduced;
  logic [3:0][53:0]  q6_partial;

  always_comb begin
    q6_rows = '0;
    for (int j = 0; j < 23; j++) begin
      q6_rows[j] = p_stage8[j] ? (64'(q4_stage8[29:0]) << j) : 64'd0;
    end
  end

  assign q6_reduced = reduce(q6_rows, 5);

  always_ff @(posedge gated_clk) begin
    q6_partial[0] <= {p_stage8[23], q6_reduced[0][52:0]};
    q6_partial[1] <= q6_reduced[1][53:0];
    q6_partial[2] <= q6_reduced[2][53:0];
    q6_partial[3] <= q6_reduced[3][53:0];
  end

  // STAGE 10: Q6 IN CARRY-SAVE FORM
  // q6 = (sum >> 24) + (carry >> 24) + the carry out of their low 24 bits.
  logic [1:0][63:0]  q6_pair;
  logic [29:0]       q6_sum_high;
  logic [29:0]       q6_carry_high;
  logic [24:0]       q6_low_sum;
  logic              q6_round;

  assign q6_pair    = compress({{20{64'd0}}, 64'(q6_partial[3]), 64'(q6_partial[2]), 64'(q6_partial[1]),
                                  64'(q6_partial[0])});
  assign q6_low_sum = {1'b0, q6_pair[0][23:0]} + {1'b0, q6_pair[1][23:0]};

  always_ff @(posedge gated_clk) begin
    q6_sum_high   <= q6_pair[0][53:24];
    q6_carry_high <= q6_pair[1][53:24];
    q6_round      <= q6_low_sum[24];
  end

  // ACCUMULATORS
  // Low parts hold bits [20:0]. The high part adds the term bits above 20 and the carry of the
  // low part in the following cycle.
  logic        [20:0] acc_p_low;
  logic               acc_p_carry;
  logic        [2:0]  term_p_high;
  logic        [13:0] acc_p_high;
  logic        [20:0] acc_a_low;
  logic               acc_a_carry;
  logic signed [2:0]  term_a_high;
  logic        [13:0] acc_a_high;
  logic        [20:0] acc_b_low;
  logic               acc_b_carry;
  logic signed [3:0]  term_b_high;
  logic        [14:0] acc_b_high;
  logic        [20:0] acc_x4_low;
  logic               acc_x4_carry;
  logic signed [10:0] term_x4_high;
  logic        [20:0] acc_x4_high;
  logic        [20:0] acc_q4_low;
  logic               acc_q4_carry;
  logic        [9:0]  term_q4_high;
  logic        [20:0] acc_q4_high;
  logic        [20:0] acc_q6_low;
  logic        [1:0]  acc_q6_carry;
  logic        [17:0] term_q6_high;  // sum and carry rows above bit 20
  logic        [19:0] acc_q6_high;
  logic        [15:0] acc_var;
  logic        [7:0]  acc_tag;

  always_ff @(posedge start_clk) begin
    acc_var <= blk_var;
    acc_tag <= blk_tag;
  end

  always_ff @(posedge second_clk) begin
    if (blk_start) begin
      {acc_p_carry, acc_p_low} <= '0;
      {acc_a_carry, acc_a_low} <= '0;
      {acc_b_carry, acc_b_low} <= '0;
    end else begin
      {acc_p_carry, acc_p_low} <= {1'b0, acc_p_low} + {1'b0, p_stage3[20:0]};
      {acc_a_carry, acc_a_low} <= {1'b0, acc_a_low} + {1'b0, a_stage3[20:0]};
      {acc_b_carry, acc_b_low} <= {1'b0, acc_b_low} + {1'b0, b_stage3[20:0]};
    end
    term_p_high <= p_stage3[23:21];
    term_a_high <= a_stage3[23:21];
    term_b_high <= b_stage3[24:21];
  end

  always_ff @(posedge second_high_clk) begin
    if (blk_start) begin
      acc_p_high <= '0;
      acc_a_high <= '0;
      acc_b_high <= '0;
    end else begin
      acc_p_high <= acc_p_high + 14'(term_p_high) + 14'(acc_p_carry);
      acc_a_high <= acc_a_high + 14'(term_a_high) + 14'(acc_a_carry);
      acc_b_high <= acc_b_high + 15'(term_b_high) + 15'(acc_b_carry);
    end
  end

  always_ff @(posedge fourth_clk) begin
    if (blk_start) begin
      {acc_x4_carry, acc_x4_low} <= '0;
      {acc_q4_carry, acc_q4_low} <= '0;
    end else begin
      {acc_x4_carry, acc_x4_low} <= {1'b0, acc_x4_low} + {1'b0, x4_stage8[20:0]};
      {acc_q4_carry, acc_q4_low} <= {1'b0, acc_q4_low} + {1'b0, q4_stage8[20:0]};
    end
    term_x4_high <= x4_stage8[31:21];
    term_q4_high <= q4_stage8[30:21];
  end

  always_ff @(posedge fourth_high_clk) begin
    if (blk_start) begin
      acc_x4_high <= '0;
      acc_q4_high <= '0;
    end else begin
      acc_x4_high <= acc_x4_high + 21'(term_x4_high) + 21'(acc_x4_carry);
      acc_q4_high <= acc_q4_high + 21'(term_q4_high) + 21'(acc_q4_carry);
    end
  end

  always_ff @(posedge sixth_clk) begin
    if (blk_start) begin
      {acc_q6_carry, acc_q6_low} <= '0;
    end else begin
      {acc_q6_carry, acc_q6_low} <= {2'b0, acc_q6_low} + {2'b0, q6_sum_high[20:0]} +
                                    {2'b0, q6_carry_high[20:0]} + 23'(q6_round);
    end
    term_q6_high <= {q6_sum_high[29:21], q6_carry_high[29:21]};
  end

  always_ff @(posedge sixth_high_clk) begin
    if (blk_start) begin
      acc_q6_high <= '0;
    end else begin
      acc_q6_high <= acc_q6_high + 20'(term_q6_high[17:9]) + 20'(term_q6_high[8:0]) + 20'(acc_q6_carry);
    end
  end

  // HAND-OVER REGISTER
  always_ff @(posedge hand_clk) begin
    sum_p    <= {acc_p_high, acc_p_low};
    sum_a    <= {acc_a_high, acc_a_low};
    sum_b    <= {acc_b_high, acc_b_low};
    sum_x4   <= {acc_x4_high, acc_x4_low};
    sum_q4   <= {acc_q4_high, acc_q4_low};
    sum_q6   <= {acc_q6_high, acc_q6_low};
    sums_var <= acc_var;
    sums_tag <= acc_tag;
  end

endmodule
