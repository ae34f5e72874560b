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
  logic               param_clk;
  logic [15:0]        scale [2];      // u
  logic [15:0]        gain [2];       // g, Q8.8
  logic               qpsk [2];
  logic signed [8:0]  base_low [2];   // -L/2
  logic signed [8:0]  base_high [2];  // L/2 - 4
  logic [11:0]        log_m [2];

  logic [11:0] order_log_m;

  always_comb begin
    case (param_order)
      3'd0:    order_log_m = 12'd355;
      3'd1:    order_log_m = 12'd710;
      3'd2:    order_log_m = 12'd1065;
      3'd3:    order_log_m = 12'd1420;
      3'd4:    order_log_m = 12'd1774;
      3'd5:    order_log_m = 12'd2129;
      default: order_log_m = 12'd0;
    endcase
  end

  amc_clock_gate u_cg_param (
    .clk       (clk),
    .enable    (param_load),
    .test_mode (test_mode),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (param_load) begin
      scale[param_pass]     <= param_row[15:0];
      gain[param_pass]      <= param_row[31:16];
      qpsk[param_pass]      <= (param_order == 3'd0);
      base_low[param_pass]  <= -(9'sd1 <<< param_order);
      base_high[param_pass] <= (9'sd1 <<< param_order) - 9'sd4;
      log_m[param_pass]     <= order_log_m;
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

  // Each order parameter is picked by pass one stage ahead of its use, to keep the pass multiplexers and their
  // fanout out of the multiplier and adder stages.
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
  logic signed [8:0]  base_low2;
  logic signed [8:0]  base_high2;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [28:0] position;
      position = y1[c] * $signed({1'b0, scale1});
      t2[c] <= position[27:12];
    end
    qpsk2      <= qpsk[pass[0]];
    base_low2  <= base_low[pass[0]];
    base_high2 <= base_high[pass[0]];
  end

  // STAGE 2: LEVEL ERRORS
  logic signed [12:0] level_error [2][4];

  always_comb begin : level_errors
    logic signed [8:0]  base;
    logic signed [16:0] error;
    for (int c = 0; c < 2; c++) begin
      base = 9'(((17'(t2[c]) - 17'sd128) >>> 8) - 17'sd1);
      if (qpsk2) begin
        base = -9'sd1;
      end else if (base < base_low2) begin
        base = base_low2;
      end else if (base > base_high2) begin
        base = base_high2;
      end
      for (int j = 0; j < 4; j++) begin
        error = 17'(t2[c]) - ((17'(base) + 17'(j)) * 17'sd256 + 17'sd128);
        if (error < -17'sd4095) begin
          error = -17'sd4095;
        end else if (error > 17'sd4095) begin
          error = 17'sd4095;
        end
        level_error[c][j] = 13'(error);
      end
    end
  end

  logic signed [12:0] e3 [2][4];

  always_ff @(posedge pipe_clk) begin
    e3 <= level_error;
  end

  // STAGE 3: SQUARES
  logic [15:0] d4 [2][4];
  logic [15:0] gain4;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        logic [25:0] square;
        square = 26'(e3[c][j] * e3[c][j]);
        d4[c][j] <= square[23:8];
      end
    end
    gain4 <= gain[pass[2]];
  end

  // STAGE 4: GAIN PRODUCTS
  // The 16 x 16 product is split by gain byte and summed in the next stage.
  logic [23:0] product_high5 [2][4];
  logic [23:0] product_low5 [2][4];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        product_high5[c][j] <= d4[c][j] * gain4[15:8];
        product_low5[c][j]  <= d4[c][j] * gain4[7:0];
      end
    end
  end

  // STAGE 5: METRICS
  logic [19:0] m6 [2][4];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        logic [23:0] metric;
        metric = product_high5[c][j] + 24'(product_low5[c][j][23:8]);
        m6[c][j] <= (|metric[23:20]) ? 20'hFFFFF : metric[19:0];
      end
    end
  end

  // LOG-SUM CORRECTION TABLE
  function automatic logic [7:0] log_correction(input logic [21:0] distance);
    logic [3:0] index;
    index = (|distance[21:10]) ? 4'd15 : distance[9:6];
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
  logic signed [21:0] minimum7 [2][2];
  logic [7:0]         correction7 [2][2];

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        logic signed [21:0] a;
        logic signed [21:0] b;
        a = 22'(m6[c][2*h]);
        b = 22'(m6[c][2*h+1]);
        minimum7[c][h]    <= (a < b) ? a : b;
        correction7[c][h] <= log_correction((a < b) ? 22'(b - a) : 22'(a - b));
      end
    end
  end

  // STAGE 7: FIRST LOG-SUM, CORRECTION
  logic signed [21:0] r8 [2][2];
  logic               qpsk8;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int h = 0; h < 2; h++) begin
        r8[c][h] <= minimum7[c][h] - 22'(correction7[c][h]);
      end
    end
    qpsk8 <= qpsk[pass[6]];
  end

  // STAGE 8: SECOND LOG-SUM, COMPARE
  // QPSK takes the first pair alone, with no correction. Both corrections and lnM are summed here, off the compare
  // path, to leave a three-input add for the score stage.
  logic signed [21:0] minimum9 [2];
  logic signed [12:0] offset9;

  always_ff @(posedge pipe_clk) begin
    logic [7:0] fix [2];
    for (int c = 0; c < 2; c++) begin
      logic signed [21:0] a;
      logic signed [21:0] b;
      a = r8[c][0];
      b = r8[c][1];
      if (qpsk8) begin
        minimum9[c] <= a;
        fix[c]      = 8'd0;
      end else begin
        minimum9[c] <= (a < b) ? a : b;
        fix[c]      = log_correction((a < b) ? 22'(b - a) : 22'(a - b));
      end
    end
    offset9 <= 13'(fix[0]) + 13'(fix[1]) - 13'(log_m[pass[7]]);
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

  always_ff @(posedge acc_clk) begin
    if (clear) begin
      acc_a <= '0;
      acc_b <= '0;
    end else if (valid[STAGES-1]) begin
      if (pass[STAGES-1]) begin
        acc_b <= acc_b + 36'(score10);
      end else begin
        acc_a <= acc_a + 36'(score10);
      end
    end
  end

endmodule
