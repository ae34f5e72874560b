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

  localparam int STAGES = 10;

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

  // STAGE 1: POSITION
  logic signed [15:0] t2 [2];
  logic               qpsk2;
  logic signed [8:0]  base_low2;    // -L/2
  logic signed [8:0]  base_high2;   // L/2 - 4

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [28:0] position;
      position = y1[c] * $signed({1'b0, scale1});
      t2[c] <= position[27:12];
    end
    qpsk2      <= (order[pass[0]] == 3'd0);
    base_low2  <= -(9'sd1 <<< order[pass[0]]);
    base_high2 <= (9'sd1 <<< order[pass[0]]) - 9'sd4;
  end

  // STAGE 2: FIRST LEVEL ERROR
  // Only e[0] is formed. The other errors are e[0] - 256*j, so their saturation is flagged here from e[0] alone.
  // Outside -4095 to 4863 every entry saturates, and the magnitude is cut to 13 bits because its value no longer
  // matters there.
  logic [12:0] magnitude3 [2];   // |e[0]|
  logic        negative3 [2];
  logic [3:0]  saturated3 [2];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [16:0] shifted;
      logic signed [8:0]  level;
      logic signed [8:0]  base;
      logic signed [9:0]  offset;
      logic signed [17:0] error;
      shifted = 17'(t2[c]) - 17'sd128;
      level   = 9'(shifted >>> 8);
      base    = level - 9'sd1;
      if (qpsk2) begin
        base = -9'sd1;
      end else if (base < base_low2) begin
        base = base_low2;
      end else if (base > base_high2) begin
        base = base_high2;
      end
      offset = 10'(level) - 10'(base);
      error  = {offset, shifted[7:0]};
      for (int j = 0; j < 4; j++) begin
        saturated3[c][j] <= (error > 18'(4095 + 256 * j)) || (error < 18'(256 * j - 4095));
      end
      negative3[c]  <= error[17];
      magnitude3[c] <= 13'(error[17] ? -error : error);
    end
  end

  // STAGE 3: SQUARE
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

  logic [16:0] square4 [2];   // e[0]^2 >> 8
  logic [12:0] magnitude4 [2];
  logic        negative4 [2];
  logic [3:0]  saturated4 [2];
  logic [15:0] gain4;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      square4[c]    <= square_high(magnitude3[c]);
      magnitude4[c] <= magnitude3[c];
      negative4[c]  <= negative3[c];
      saturated4[c] <= saturated3[c];
    end
    gain4 <= gain[pass[2]];
  end

  // STAGE 4: GAIN PRODUCTS
  // g*d[0] is kept modulo 2^32. Every unsaturated g*d[j] lies below 2^32, so the sums of the next stage stay exact.
  logic [31:0] product5 [2];   // g*d[0]
  logic [28:0] cross5 [2];     // g*|e[0]|
  logic        negative5 [2];
  logic [3:0]  saturated5 [2];
  logic [15:0] gain5;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      product5[c]   <= gain4 * square4[c];
      cross5[c]     <= gain4 * magnitude4[c];
      negative5[c]  <= negative4[c];
      saturated5[c] <= saturated4[c];
    end
    gain5 <= gain4;
  end

  // STAGE 5: METRICS
  // g*d[j] = g*d[0] - 2*j*g*e[0] + 256*j*j*g. The sign of e[0] is applied by inverting the cross terms and adding
  // the carries, so that all terms of a metric go into one carry-save sum.
  logic [19:0] m6 [2][4];

  // A saturated entry has d = 65504, so its metric depends on g alone and is shared by every entry.
  always_ff @(posedge pipe_clk) begin
    logic [31:0] limit;
    logic [19:0] saturated_metric;
    limit            = ({gain5, 16'd0} - {11'd0, gain5, 5'd0}) >> 8;
    saturated_metric = (|limit[31:20]) ? 20'hFFFFF : limit[19:0];
    for (int c = 0; c < 2; c++) begin
      logic [31:0] flip;
      logic [31:0] twice;
      logic [31:0] four;
      logic [31:0] sum [4];
      flip   = {32{!negative5[c]}};
      twice  = 32'(cross5[c]) << 1;
      four   = 32'(cross5[c]) << 2;
      sum[0] = product5[c];
      sum[1] = product5[c] + {8'd0, gain5, 8'd0} + (twice ^ flip) + 32'(!negative5[c]);
      sum[2] = product5[c] + {6'd0, gain5, 10'd0} + (four ^ flip) + 32'(!negative5[c]);
      sum[3] = product5[c] + {5'd0, gain5, 11'd0} + {8'd0, gain5, 8'd0} + (four ^ flip) + (twice ^ flip)
             + {30'd0, !negative5[c], 1'b0};
      for (int j = 0; j < 4; j++) begin
        if (saturated5[c][j]) begin
          m6[c][j] <= saturated_metric;
        end else begin
          m6[c][j] <= (|sum[j][31:28]) ? 20'hFFFFF : sum[j][27:8];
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

  // STAGE 6: FIRST LOG-SUM, COMPARE
  logic [19:0] minimum7 [2][2];
  logic [3:0]  index7 [2][2];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [20:0] difference;
        difference     = $signed({1'b0, m6[c][2*h]}) - $signed({1'b0, m6[c][2*h+1]});
        minimum7[c][h] <= difference[20] ? m6[c][2*h] : m6[c][2*h+1];
        index7[c][h]   <= correction_index(22'(difference[20] ? -difference : difference));
      end
    end
  end

  // STAGE 7: FIRST LOG-SUM, CORRECTION
  logic signed [20:0] r8 [2][2];
  logic               qpsk8;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        r8[c][h] <= $signed({1'b0, minimum7[c][h]}) - $signed({13'd0, log_correction(index7[c][h])});
      end
    end
    qpsk8 <= (order[pass[6]] == 3'd0);
  end

  // STAGE 8: SECOND LOG-SUM, COMPARE
  // QPSK takes the first pair alone, with no correction. Both corrections and lnM are summed here, off the compare
  // path, to leave a three-input add for the score stage.
  logic signed [20:0] minimum9 [2];
  logic signed [12:0] offset9;

  always_ff @(posedge pipe_clk) begin
    logic [7:0]  fix [2];
    logic [11:0] log_m;
    for (int c = 0; c < 2; c++) begin
      logic signed [21:0] difference;
      difference = 22'(r8[c][0]) - 22'(r8[c][1]);
      if (qpsk8) begin
        minimum9[c] <= r8[c][0];
        fix[c]      = 8'd0;
      end else begin
        minimum9[c] <= difference[21] ? r8[c][0] : r8[c][1];
        fix[c]      = log_correction(correction_index(difference[21] ? -difference : difference));
      end
    end
    case (order[pass[7]])
      3'd0:    log_m = 12'd355;
      3'd1:    log_m = 12'd710;
      3'd2:    log_m = 12'd1065;
      3'd3:    log_m = 12'd1420;
      3'd4:    log_m = 12'd1774;
      3'd5:    log_m = 12'd2129;
      default: log_m = 12'd0;
    endcase
    offset9 <= 13'(fix[0]) + 13'(fix[1]) - 13'(log_m);
  end

  // STAGE 9: SYMBOL SCORE
  logic signed [23:0] score10;

  always_ff @(posedge pipe_clk) begin
    score10 <= 24'(offset9) - 24'(minimum9[0]) - 24'(minimum9[1]);
  end

  // ACCUMULATORS
  logic acc_clk;

  amc_clock_gate u_cg_acc (
    .clk       (clk),
    .enable    (clear | valid[STAGES-1]),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  logic signed [35:0] total;

  assign total = (pass[STAGES-1] ? acc_b : acc_a) + 36'(score10);

  always_ff @(posedge acc_clk) begin
    if (clear) begin
      acc_a <= '0;
      acc_b <= '0;
    end else if (valid[STAGES-1]) begin
      if (pass[STAGES-1]) begin
        acc_b <= total;
      end else begin
        acc_a <= total;
      end
    end
  end

endmodule
