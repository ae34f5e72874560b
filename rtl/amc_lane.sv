// Scoring lane: per-symbol log-likelihood of two candidate orders, one symbol per cycle, with one accumulator per pass.
module amc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               param_load,
  input  logic               param_pass,
  input  logic [2:0]         param_order,
  input  logic [31:0]        param_row,    // {g, u}
  input  logic               clear,

  input  logic               word_valid,
  input  logic [47:0]        word,         // must hold for the cycle after word_valid
  input  logic               word_pass,

  output logic signed [35:0] acc_a,
  output logic signed [35:0] acc_b
);

  localparam int STAGES = 14;

  // ORDER PARAMETERS
  logic       param_clk;
  logic [15:0] scale [2];   // u
  logic [15:0] gain [2];    // g, Q8.8
  logic [2:0]  order [2];

  amc_clock_gate u_cg_param (
    .clk       (clk),
    .enable    (param_load),
    .test_mode (test_mode),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (param_load) begin
      scale[param_pass] <= param_row[15:0];
      gain[param_pass]  <= param_row[31:16];
      order[param_pass] <= param_order;
    end
  end

  // VALID AND PASS PIPELINE
  // Stage 0 takes the low symbol of a word, then the high symbol one cycle later.
  logic              second;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      valid  <= '0;
      pass   <= '0;
    end else begin
      second <= word_valid;
      valid  <= {valid[STAGES-2:0], word_valid | second};
      pass   <= {pass[STAGES-2:0], word_pass};
    end
  end

  // Order parameters are picked by pass one stage ahead of their use, to keep the pass multiplexers out of the
  // multiplier and adder stages.
  logic pipe_clk;

  amc_clock_gate u_cg_pipe (
    .clk       (clk),
    .enable    (word_valid | second | (|valid[STAGES-2:0])),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // STAGE 0: SYMBOL SELECT
  logic signed [11:0] y1 [2];   // I, Q
  logic [15:0]        scale1;

  always_ff @(posedge pipe_clk) begin
    y1[0]  <= second ? word[35:24] : word[11:0];
    y1[1]  <= second ? word[47:36] : word[23:12];
    scale1 <= scale[word_pass];
  end

  // STAGE 1: POSITION, PARTIAL PRODUCTS
  // The product y*u is split on the bytes of u, because a full 12 x 16 multiplier behind the buffer trees that
  // placement puts on u does not fit one stage.
  logic signed [19:0] position_low2 [2];    // y * u[7:0]
  logic signed [19:0] position_high2 [2];   // y * u[15:8]

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      position_low2[c]  <= y1[c] * $signed({1'b0, scale1[7:0]});
      position_high2[c] <= y1[c] * $signed({1'b0, scale1[15:8]});
    end
  end

  // STAGE 2: POSITION, SUM
  // t - 128 = (y*u - 128*4096) >> 12, so the offset of half a level is folded into the product sum.
  logic signed [16:0] shifted3 [2];   // t - 128
  logic               qpsk3;
  logic signed [8:0]  base_low3;      // -L/2
  logic signed [8:0]  base_high3;     // L/2 - 4

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [29:0] position;
      position    = 30'(position_low2[c]) + (30'(position_high2[c]) <<< 8) - 30'sd524288;
      shifted3[c] <= position[28:12];
    end
    qpsk3      <= (order[pass[1]] == 3'd0);
    base_low3  <= -(9'sd1 <<< order[pass[1]]);
    base_high3 <= (9'sd1 <<< order[pass[1]]) - 9'sd4;
  end

  // STAGE 3: FIRST LEVEL ERROR
  logic signed [17:0] error4 [2];   // e[0]

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [8:0] level;
      logic signed [8:0] base;
      logic signed [9:0] offset;
      level = 9'(shifted3[c] >>> 8);
      base  = level - 9'sd1;
      if (qpsk3) begin
        base = -9'sd1;
      end else if (base < base_low3) begin
        base = base_low3;
      end else if (base > base_high3) begin
        base = base_high3;
      end
      offset    = 10'(level) - 10'(base);
      error4[c] <= {offset, shifted3[c][7:0]};
    end
  end

  // STAGE 4: SATURATION AND MAGNITUDE
  // Only e[0] is formed. The other errors are e[0] - 256*j, so their saturation is flagged here from e[0] alone.
  // Outside -4095 to 4863 every entry saturates, and the magnitude is cut to 13 bits because its value no longer
  // matters there.
  logic [12:0] magnitude5 [2];   // |e[0]|
  logic        negative5 [2];
  logic [3:0]  saturated5 [2];
  logic [15:0] gain5;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        saturated5[c][j] <= (error4[c] > 18'(4095 + 256 * j)) || (error4[c] < 18'(256 * j - 4095));
      end
      negative5[c]  <= error4[c][17];
      magnitude5[c] <= 13'(error4[c][17] ? -error4[c] : error4[c]);
    end
    gain5 <= gain[pass[3]];
  end

  // STAGE 5: SQUARE, CROSS PARTIAL PRODUCTS
  // Each cross product a[i]*a[k] of the square occurs twice, so it is placed once at weight i+k+1. This takes about
  // half the partial products of a general 13 x 13 multiplier.
  function automatic logic [16:0] square_high(input logic [12:0] value);
    logic [25:0] row [13];
    logic [25:0] square;
    for (int i = 0; i < 13; i++) begin
      row[i] = 26'(value[i]) << (2 * i);
      for (int k = i + 1; k < 13; k++) begin
        row[i][i+k+1] = value[i] & value[k];
      end
    end
    square = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8] + row[9] + row[10]
           + row[11] + row[12];
    square_high = square[24:8];
  endfunction

  // The gain products are split on the bytes of g, and g*|e[0]| is formed one stage ahead of g*d[0]. Each copy of
  // g then loads two multipliers instead of four, which keeps the buffer trees that placement puts on these bits
  // short. The copies come from different stages, so synthesis cannot merge them.
  logic [16:0] square6 [2];       // d[0] = e[0]^2 >> 8
  logic [20:0] cross_low6 [2];    // g[7:0] * |e[0]|
  logic [20:0] cross_high6 [2];   // g[15:8] * |e[0]|
  logic        negative6 [2];
  logic [3:0]  saturated6 [2];
  logic [15:0] gain6;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      square6[c]     <= square_high(magnitude5[c]);
      cross_low6[c]  <= gain5[7:0] * magnitude5[c];
      cross_high6[c] <= gain5[15:8] * magnitude5[c];
      negative6[c]   <= negative5[c];
      saturated6[c]  <= saturated5[c];
    end
    gain6 <= gain[pass[4]];
  end

  // STAGE 6: PRODUCT PARTIAL PRODUCTS, CROSS SUM
  // The sign of e[0] is applied by inverting g*|e[0]|. The carries that complete the negation are added in the
  // metric stage.
  logic [24:0] product_low7 [2];    // g[7:0] * d[0]
  logic [24:0] product_high7 [2];   // g[15:8] * d[0]
  logic [28:0] cross7 [2];          // g*|e[0]|, inverted when e[0] >= 0
  logic        flip7 [2];           // e[0] >= 0
  logic [3:0]  saturated7 [2];
  logic [15:0] gain7;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [28:0] cross_sum;
      product_low7[c]  <= gain6[7:0] * square6[c];
      product_high7[c] <= gain6[15:8] * square6[c];
      cross_sum        = 29'(cross_low6[c]) + (29'(cross_high6[c]) << 8);
      cross7[c]        <= cross_sum ^ {29{!negative6[c]}};
      flip7[c]         <= !negative6[c];
      saturated7[c]    <= saturated6[c];
    end
    gain7 <= gain6;
  end

  // STAGE 7: PRODUCT SUM
  // g*d[0] is kept modulo 2^32. Every unsaturated g*d[j] lies below 2^32, so the metrics stay exact.
  logic [31:0] product8 [2];      // g*d[0]
  logic [28:0] cross8 [2];
  logic        flip8 [2];
  logic [3:0]  saturated8 [2];
  logic [15:0] gain8;
  logic [27:0] gain_sum8;         // 2304*g
  logic [19:0] saturated_metric8;

  // A saturated entry has d = 65504, so its metric depends on g alone and is shared by every entry.
  always_ff @(posedge pipe_clk) begin
    logic [31:0] limit;
    for (int c = 0; c < 2; c++) begin
      product8[c]   <= 32'(product_low7[c]) + (32'(product_high7[c]) << 8);
      cross8[c]     <= cross7[c];
      flip8[c]      <= flip7[c];
      saturated8[c] <= saturated7[c];
    end
    limit             = ({gain7, 16'd0} - {11'd0, gain7, 5'd0}) >> 8;
    saturated_metric8 <= (|limit[31:20]) ? 20'hFFFFF : limit[19:0];
    gain8             <= gain7;
    gain_sum8         <= {1'b0, gain7, 11'd0} + {4'd0, gain7, 8'd0};
  end

  // STAGE 8: METRICS
  // g*d[j] = g*d[0] - 2*j*g*e[0] + 256*j*j*g, with all terms of a metric in one carry-save sum.
  logic [19:0] m9 [2][4];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [31:0] twice;
      logic [31:0] four;
      logic [31:0] sum [4];
      twice  = {{2{flip8[c]}}, cross8[c], flip8[c]};
      four   = {flip8[c], cross8[c], {2{flip8[c]}}};
      sum[0] = product8[c];
      sum[1] = product8[c] + {8'd0, gain8, 8'd0} + twice + 32'(flip8[c]);
      sum[2] = product8[c] + {6'd0, gain8, 10'd0} + four + 32'(flip8[c]);
      sum[3] = product8[c] + {4'd0, gain_sum8} + four + twice + {30'd0, flip8[c], 1'b0};
      for (int j = 0; j < 4; j++) begin
        if (saturated8[c][j]) begin
          m9[c][j] <= saturated_metric8;
        end else begin
          m9[c][j] <= (|sum[j][31:28]) ? 20'hFFFFF : sum[j][27:8];
        end
      end
    end
  end

  // LOG-SUM CORRECTION TABLE
  function automatic logic [3:0] correction_index(input logic [21:0] distance);
    correction_index = (|distance[21:10]) ? 4'd15 : distance[9:6];
  endfunction

  function automatic logic [7:0] log_correction(input logic [3:0] index);
    case (index)
      4'd0:    log_correction = 8'd162;
      4'd1:    log_correction = 8'd134;
      4'd2:    log_correction = 8'd110;
      4'd3:    log_correction = 8'd89;
      4'd4:    log_correction = 8'd72;
      4'd5:    log_correction = 8'd58;
      4'd6:    log_correction = 8'd46;
      4'd7:    log_correction = 8'd37;
      4'd8:    log_correction = 8'd29;
      4'd9:    log_correction = 8'd23;
      4'd10:   log_correction = 8'd18;
      4'd11:   log_correction = 8'd14;
      4'd12:   log_correction = 8'd11;
      4'd13:   log_correction = 8'd9;
      4'd14:   log_correction = 8'd7;
      default: log_correction = 8'd0;
    endcase
  endfunction

  // STAGE 9: FIRST LOG-SUM, COMPARE
  logic [19:0] minimum10 [2][2];
  logic [3:0]  index10 [2][2];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [20:0] difference;
        difference      = $signed({1'b0, m9[c][2*h]}) - $signed({1'b0, m9[c][2*h+1]});
        minimum10[c][h] <= difference[20] ? m9[c][2*h] : m9[c][2*h+1];
        index10[c][h]   <= correction_index(22'(difference[20] ? -difference : difference));
      end
    end
  end

  // STAGE 10: FIRST LOG-SUM, CORRECTION
  logic signed [20:0] r11 [2][2];
  logic               qpsk11;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        r11[c][h] <= $signed({1'b0, minimum10[c][h]}) - $signed({13'd0, log_correction(index10[c][h])});
      end
    end
    qpsk11 <= (order[pass[9]] == 3'd0);
  end

  // STAGE 11: SECOND LOG-SUM, COMPARE
  // QPSK takes the first pair alone. Its index is set to 15, whose correction is zero.
  logic signed [20:0] minimum12 [2];
  logic [3:0]         index12 [2];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [21:0] difference;
      difference = 22'(r11[c][0]) - 22'(r11[c][1]);
      if (qpsk11) begin
        minimum12[c] <= r11[c][0];
        index12[c]   <= 4'd15;
      end else begin
        minimum12[c] <= difference[21] ? r11[c][0] : r11[c][1];
        index12[c]   <= correction_index(difference[21] ? -difference : difference);
      end
    end
  end

  // STAGE 12: SECOND LOG-SUM, CORRECTION
  logic signed [21:0] minimum_sum13;
  logic signed [12:0] offset13;   // corrections - lnM

  always_ff @(posedge pipe_clk) begin
    logic [11:0] log_m;
    case (order[pass[11]])
      3'd0:    log_m = 12'd355;
      3'd1:    log_m = 12'd710;
      3'd2:    log_m = 12'd1065;
      3'd3:    log_m = 12'd1420;
      3'd4:    log_m = 12'd1774;
      3'd5:    log_m = 12'd2129;
      default: log_m = 12'd0;
    endcase
    offset13      <= 13'(log_correction(index12[0])) + 13'(log_correction(index12[1])) - 13'(log_m);
    minimum_sum13 <= 22'(minimum12[0]) + 22'(minimum12[1]);
  end

  // STAGE 13: SYMBOL SCORE
  logic signed [23:0] score14;

  always_ff @(posedge pipe_clk) begin
    score14 <= 24'(offset13) - 24'(minimum_sum13);
  end

  // ACCUMULATORS
  // Each accumulator adds its low 18 bits first and its high 18 bits one cycle later with the registered carry, to
  // keep a 36-bit carry chain out of one cycle. The sums are exact from the second cycle after the last score.
  logic low_clk;
  logic high_clk;
  logic update_a;
  logic update_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_a <= 1'b0;
      update_b <= 1'b0;
    end else begin
      update_a <= valid[STAGES-1] & !pass[STAGES-1] & !clear;
      update_b <= valid[STAGES-1] & pass[STAGES-1] & !clear;
    end
  end

  amc_clock_gate u_cg_low (
    .clk       (clk),
    .enable    (clear | valid[STAGES-1]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  amc_clock_gate u_cg_high (
    .clk       (clk),
    .enable    (clear | update_a | update_b),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  logic [17:0]        low_a;
  logic [17:0]        low_b;
  logic               carry_a;
  logic               carry_b;
  logic signed [5:0]  score_high;   // score[23:18] for the high half
  logic signed [17:0] high_a;
  logic signed [17:0] high_b;

  always_ff @(posedge low_clk) begin
    if (clear) begin
      low_a   <= '0;
      low_b   <= '0;
      carry_a <= 1'b0;
      carry_b <= 1'b0;
    end else if (valid[STAGES-1]) begin
      if (pass[STAGES-1]) begin
        {carry_b, low_b} <= {1'b0, low_b} + {1'b0, score14[17:0]};
      end else begin
        {carry_a, low_a} <= {1'b0, low_a} + {1'b0, score14[17:0]};
      end
      score_high <= score14[23:18];
    end
  end

  always_ff @(posedge high_clk) begin
    if (clear) begin
      high_a <= '0;
      high_b <= '0;
    end else if (update_b) begin
      high_b <= high_b + 18'(score_high) + 18'(carry_b);
    end else if (update_a) begin
      high_a <= high_a + 18'(score_high) + 18'(carry_a);
    end
  end

  assign acc_a = {high_a, low_a};
  assign acc_b = {high_b, low_b};

endmodule
