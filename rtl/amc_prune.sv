// No-signal test, normalized cumulants and order pruning for one block at a time.
module amc_prune (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sums_valid,
  output logic         sums_take,
  input  logic [34:0]  sum_p,
  input  logic [34:0]  sum_a,
  input  logic [35:0]  sum_b,
  input  logic [41:0]  sum_x4,
  input  logic [41:0]  sum_q4,
  input  logic [40:0]  sum_q6,
  input  logic [15:0]  sums_var,
  input  logic [7:0]   sums_tag,
  output logic         prune_req,
  input  logic         prune_go,
  output logic         tbl_req,
  output logic [7:0]   tbl_addr,
  input  logic         tbl_gnt,
  input  logic         tbl_rvalid,
  input  logic [31:0]  tbl_rdata,
  input  logic [191:0] thr_flat,
  output logic         job_valid,
  input  logic         job_take,
  output logic [7:0]   job_tag,
  output logic [4:0]   job_bin,
  output logic         job_nosig,
  output logic         job_two,
  output logic [2:0]   job_order_a,
  output logic [2:0]   job_order_b,
  output logic [31:0]  job_dist_a,
  output logic [15:0]  job_c40,
  output logic [15:0]  job_c42,
  output logic [15:0]  job_c63
);

  typedef enum logic [2:0] {
    IDLE,
    CUMULANT,
    DIVIDE,
    FETCH,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    ISSUE_R,
    ISSUE_J,
    ISSUE_A,
    ISSUE_C,
    ISSUE_ACC_LOW,
    ISSUE_ACC_HIGH,
    ISSUE_M42_LOW,
    ISSUE_M42_HIGH
  } issue_t;

  typedef enum logic [1:0] {
    X_ZERO,
    X_ACC,
    X_DOUBLE,
    X_REG
  } x_t;

  typedef enum logic [2:0] {
    Y_PRODUCT,
    Y_PRODUCT_HIGH,
    Y_ACC,
    Y_DEN,
    Y_REG
  } y_t;

  typedef enum logic [2:0] {
    DST_NONE,
    DST_ACC,
    DST_N40,
    DST_N42,
    DST_N63,
    DST_D4
  } dst_t;

  typedef struct packed {
    x_t         x;
    y_t         y;
    logic [1:0] shift;
    logic       sub;
    logic       sub_remainder;    // subtract when the remainder is not negative
    logic       scale;
    dst_t       dst;
    logic [1:0] reg_select;
  } control_t;

  localparam logic [7:0] FIRST_ROW = 8'd192;
  localparam logic [7:0] LAST_ROW  = 8'd209;
  localparam logic [5:0] D4_STEP   = 6'd26;
  localparam logic [5:0] D6_STEP   = 6'd36;

  state_t state;
  logic   start;

  assign prune_req = sums_valid && (state == IDLE) && !job_valid;
  assign start     = prune_req && prune_go;
  assign sums_take = start;

  // START VALUES
  logic        [23:0] m21;
  logic signed [25:0] c21;
  logic signed [17:0] m20r_scaled;
  logic signed [18:0] m20i_scaled;
  logic               no_signal;
  logic        [4:0]  noise_bin;

  assign m21         = sum_p[34:11];
  assign c21         = $signed({2'b0, m21}) - $signed({5'b0, sums_var, 5'b0});
  assign m20r_scaled = sum_a[34:17];
  assign m20i_scaled = sum_b[35:17];
  assign no_signal   = (c21 <= $signed({9'b0, sums_var, 1'b0})) || (c21 < 26'sd16384);

  always_comb begin
    noise_bin = 5'd0;
    for (int i = 1; i < 16; i++) begin
      if (sums_var[i]) begin
        noise_bin = 5'(2 * i) + {4'd0, sums_var[i-1]};
      end
    end
  end

  // SEQUENCER
  logic [5:0] step;
  logic [1:0] div_select;
  logic [4:0] div_count;
  logic       distance_ready;
  logic [2:0] select_count;
  logic       last_select;

  assign last_select = distance_ready && (select_count == 3'd5);

  state_t     next_state;
  logic [5:0] next_step;
  logic [1:0] next_div_select;
  logic [4:0] next_div_count;

  always_comb begin
    next_state      = state;
    next_step       = step;
    next_div_select = div_select;
    next_div_count  = div_count;
    case (state)
      IDLE: begin
        next_step       = '0;
        next_div_select = '0;
        next_div_count  = '0;
        if (start) begin
          next_state = no_signal ? FINISH : CUMULANT;
        end
      end
      CUMULANT: begin
        next_step = step + 6'd1;
        if (step == D4_STEP || step == D6_STEP) begin
          next_state = DIVIDE;
        end
      end
      DIVIDE: begin
        next_div_count = div_count + 5'd1;
        if (div_count == 5'd17) begin
          next_div_count  = '0;
          next_div_select = div_select + 2'd1;
          case (div_select)
            2'd0:    next_state = CUMULANT;
            2'd1:    next_state = DIVIDE;
            default: next_state = FETCH;
          endcase
        end
      end
      FETCH: begin
        if (last_select) begin
          next_state = FINISH;
        end
      end
      FINISH: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= '0;
      div_select <= '0;
      div_count  <= '0;
    end else begin
      state      <= next_state;
      step       <= next_step;
      div_select <= next_div_select;
      div_count  <= next_div_count;
    end
  end

  // MULTIPLIER ISSUE
  // The operand selects are decoded one step ahead and registered, which keeps the step decoder
  // out of the multiplier stage. A product issued at step s is in the product register at step s+3.
  logic [5:0] issue_step;
  issue_t     issue_a;
  issue_t     issue_b;
  issue_t     next_issue_a;
  issue_t     next_issue_b;

  assign issue_step = (state == CUMULANT) ? step + 6'd1 : step;

  always_comb begin
    next_issue_a = ISSUE_R;
    next_issue_b = ISSUE_R;
    case (issue_step)
      6'd1, 6'd5: begin
        next_issue_a = ISSUE_J;
        next_issue_b = ISSUE_J;
      end
      6'd7: begin
        next_issue_a = ISSUE_M42_LOW;
        next_issue_b = ISSUE_A;
      end
      6'd8: begin
        next_issue_a = ISSUE_M42_HIGH;
        next_issue_b = ISSUE_A;
      end
      6'd12, 6'd14: begin
        next_issue_a = ISSUE_A;
        next_issue_b = ISSUE_A;
      end
      6'd18: begin
        next_issue_a = ISSUE_ACC_LOW;
        next_issue_b = ISSUE_A;
      end
      6'd19: begin
        next_issue_a = ISSUE_ACC_HIGH;
        next_issue_b = ISSUE_A;
      end
      6'd22, 6'd27: begin
        next_issue_a = ISSUE_C;
        next_issue_b = ISSUE_C;
      end
      6'd31: begin
        next_issue_a = ISSUE_ACC_LOW;
        next_issue_b = ISSUE_C;
      end
      6'd32: begin
        next_issue_a = ISSUE_ACC_HIGH;
        next_issue_b = ISSUE_C;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_a <= ISSUE_R;
      issue_b <= ISSUE_R;
    end else begin
      issue_a <= next_issue_a;
      issue_b <= next_issue_b;
    end
  end

  // MICRO OPERATIONS
  // Steps 3 to 26 give N40, N42, N63 and D4, and steps 30 to 36 give D6, which is kept in n40
  // once C40n has been divided out.
  function automatic control_t decode(input state_t at_state, input logic [5:0] at_step,
                                      input logic [4:0] at_count, input logic [1:0] at_select,
                                      input logic at_negative, input logic at_product,
                                      input logic [1:0] at_part);
    control_t op;
    op = '{x: X_ZERO, y: Y_PRODUCT, shift: 2'd0, sub: 1'b0, sub_remainder: 1'b0, scale: 1'b0,
           dst: DST_NONE, reg_select: 2'd0};
    case (at_state)
      CUMULANT: begin
        case (at_step)
          6'd3, 6'd7, 6'd17, 6'd25, 6'd30: begin
            op.dst = DST_ACC;
          end
          6'd4: begin
            op.x     = X_ACC;
            op.sub   = 1'b1;
            op.scale = 1'b1;
            op.dst   = DST_ACC;
          end
          6'd5: begin
            op.x   = X_REG;
            op.y   = Y_ACC;
            op.sub = 1'b1;
            op.dst = DST_N40;
          end
          6'd6: begin
            op.x     = X_REG;
            op.y     = Y_ACC;
            op.shift = 2'd1;
            op.sub   = 1'b1;
            op.dst   = DST_N40;
          end
          6'd8, 6'd22, 6'd35: begin
            op.x     = X_ACC;
            op.scale = 1'b1;
            op.dst   = DST_ACC;
          end
          6'd9: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.sub        = 1'b1;
            op.dst        = DST_N42;
            op.reg_select = 2'd1;
          end
          6'd10, 6'd21, 6'd34: begin
            op.y   = Y_PRODUCT_HIGH;
            op.dst = DST_ACC;
          end
          6'd11: begin
            op.x   = X_ACC;
            op.dst = DST_ACC;
          end
          6'd12: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.sub        = 1'b1;
            op.dst        = DST_N63;
            op.reg_select = 2'd2;
          end
          6'd13: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.shift      = 2'd3;
            op.sub        = 1'b1;
            op.dst        = DST_N63;
            op.reg_select = 2'd2;
          end
          6'd15: begin
            op.scale = 1'b1;
            op.dst   = DST_ACC;
          end
          6'd16: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.shift      = 2'd1;
            op.sub        = 1'b1;
            op.dst        = DST_N42;
            op.reg_select = 2'd1;
          end
          6'd23: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.shift      = 2'd2;
            op.dst        = DST_N63;
            op.reg_select = 2'd2;
          end
          6'd24: begin
            op.x          = X_REG;
            op.y          = Y_ACC;
            op.shift      = 2'd3;
            op.dst        = DST_N63;
            op.reg_select = 2'd2;
          end
          6'd26: begin
            op.y     = Y_ACC;
            op.scale = 1'b1;
            op.dst   = DST_D4;
          end
          6'd36: begin
            op.y   = Y_ACC;
            op.dst = DST_N40;
          end
          default: begin
          end
        endcase
      end
      DIVIDE: begin
        // Non-restoring division of |N| by 8*D. Count 1 gives the saturation bit and counts 2 to 16
        // the 15 fraction bits, so that the quotient is floor(|N|*4096/D) when it is below 2^15.
        op.reg_select = at_select;
        if (at_count == 5'd0) begin
          op.y   = Y_REG;
          op.sub = at_negative;
          op.dst = DST_ACC;
        end else if (at_count <= 5'd16) begin
          op.x             = (at_count == 5'd1) ? X_ACC : X_DOUBLE;
          op.y             = Y_DEN;
          op.sub           = (at_count == 5'd1);
          op.sub_remainder = (at_count != 5'd1);
          op.dst           = DST_ACC;
        end
      end
      FETCH: begin
        if (at_product) begin
          op.x   = (at_part == 2'd0) ? X_ZERO : X_ACC;
          op.dst = DST_ACC;
        end
      end
      default: begin
      end
    endcase
    return op;
  endfunction

  // The control word is decoded from the next sequencer state and registered, which keeps the
  // step decoder out of the ALU stage. The decode after IDLE is the idle word in any case, so the
  // start condition is left out of it. The register that a division starts from is not written
  // in the cycle before, so its sign is taken into the control word. Only the remainder sign is
  // resolved in the cycle itself.
  logic       prod_valid;
  logic [1:0] prod_part;
  logic       partial_valid;
  logic [1:0] partial_part;
  logic       div_shift;
  logic       div_write;
  state_t     decode_state;
  logic       next_negative;
  control_t   control;
  logic       alu_sub;
  logic signed [35:0] reg_value;
  logic signed [36:0] acc;

  assign div_shift    = (state == DIVIDE) && (div_count >= 5'd1) && (div_count <= 5'd16);
  assign div_write    = (state == DIVIDE) && (div_count == 5'd17);
  assign decode_state = (state == IDLE) ? IDLE : next_state;
  assign alu_sub      = control.sub || (control.sub_remainder && !acc[36]);


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= decode(IDLE, 6'd0, 5'd0, 2'd0, 1'b0, 1'b0, 2'd0);
    end else begin
      control <= decode(decode_state, next_step, next_div_count, next_div_select, next_negative,
                        partial_valid, partial_part);
    end
  end

  // CLOCK GATES
  // Every register group that is written from a shared bus has its own gate instead of a load
  // multiplexer. The enables are decoded from the sequencer state on the free-running clock.
  logic gated_clk;
  logic capture_clk;
  logic r_clk;
  logic n40_clk;
  logic n42_clk;
  logic n63_clk;
  logic d4_clk;
  logic acc_clk;
  logic quot_clk;
  logic c40_clk;
  logic c42_clk;
  logic c63_clk;
  logic best_clk;
  logic second_clk;
  logic ref_valid;
  logic take_best;
  logic take_second;

  amc_clock_gate u_cg (
    .clk       (clk),
    .enable    (start || (state != IDLE)),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  amc_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  amc_clock_gate u_cg_r (
    .clk       (clk),
    .enable    (start || ref_valid),
    .test_mode (test_mode),
    .gated_clk (r_clk)
  );

  amc_clock_gate u_cg_n40 (
    .clk       (clk),
    .enable    (start || (control.dst == DST_N40)),
    .test_mode (test_mode),
    .gated_clk (n40_clk)
  );

  amc_clock_gate u_cg_n42 (
    .clk       (clk),
    .enable    (start || (control.dst == DST_N42)),
    .test_mode (test_mode),
    .gated_clk (n42_clk)
  );

  amc_clock_gate u_cg_n63 (
    .clk       (clk),
    .enable    (start || (control.dst == DST_N63)),
    .test_mode (test_mode),
    .gated_clk (n63_clk)
  );

  amc_clock_gate u_cg_d4 (
    .clk       (clk),
    .enable    (control.dst == DST_D4),
    .test_mode (test_mode),
    .gated_clk (d4_clk)
  );

  amc_clock_gate u_cg_acc (
    .clk       (clk),
    .enable    (control.dst == DST_ACC),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  amc_clock_gate u_cg_quot (
    .clk       (clk),
    .enable    ((state == DIVIDE) && !div_write),
    .test_mode (test_mode),
    .gated_clk (quot_clk)
  );

  amc_clock_gate u_cg_c40 (
    .clk       (clk),
    .enable    (start || (div_write && div_select == 2'd0)),
    .test_mode (test_mode),
    .gated_clk (c40_clk)
  );

  amc_clock_gate u_cg_c42 (
    .clk       (clk),
    .enable    (start || (div_write && div_select == 2'd1)),
    .test_mode (test_mode),
    .gated_clk (c42_clk)
  );

  amc_clock_gate u_cg_c63 (
    .clk       (clk),
    .enable    (start || (div_write && div_select == 2'd2)),
    .test_mode (test_mode),
    .gated_clk (c63_clk)
  );

  amc_clock_gate u_cg_best (
    .clk       (clk),
    .enable    (start || take_best),
    .test_mode (test_mode),
    .gated_clk (best_clk)
  );

  amc_clock_gate u_cg_second (
    .clk       (clk),
    .enable    (take_second),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  // OPERAND REGISTERS
  logic        [17:0] value_a;      // M21 >> 6
  logic        [17:0] value_c;      // C21 >> 6
  logic        [16:0] value_r;      // |M20r >> 6|, later |C - r| of the distance in progress
  logic        [17:0] value_j;      // |M20i >> 6|
  logic signed [35:0] n40;
  logic signed [35:0] n42;
  logic signed [35:0] n63;
  logic        [30:0] d4;
  logic signed [16:0] distance_diff;
  logic signed [16:0] distance_back;
  logic        [16:0] distance_mag;
  logic        [36:0] alu_result;

  always_ff @(posedge capture_clk) begin
    value_a   <= m21[23:6];
    value_c   <= c21[23:6];
    value_j   <= m20i_scaled[18] ? 18'(-m20i_scaled) : 18'(m20i_scaled);
    job_tag   <= sums_tag;
    job_bin   <= noise_bin;
    job_nosig <= no_signal;
  end

  always_ff @(posedge r_clk) begin
    if (start) begin
      value_r <= m20r_scaled[17] ? 17'(-m20r_scaled) : 17'(m20r_scaled);
    end else begin
      value_r <= distance_mag;
    end
  end

  always_ff @(posedge n40_clk) begin
    n40 <= start ? 36'(signed'(sum_x4[41:11])) : alu_result[35:0];
  end

  always_ff @(posedge n42_clk) begin
    n42 <= start ? 36'(sum_q4[41:11]) : alu_result[35:0];
  end

  always_ff @(posedge n63_clk) begin
    n63 <= start ? 36'(sum_q6[40:11]) : alu_result[35:0];
  end

  always_ff @(posedge d4_clk) begin
    d4 <= alu_result[30:0];
  end

  always_ff @(posedge acc_clk) begin
    acc <= alu_result;
  end

  // MULTIPLIER
  logic [17:0] operand_a;
  logic [17:0] operand_b;
  logic [35:0] product;

  always_comb begin
    case (issue_a)
      ISSUE_R:        operand_a = 18'(value_r);
      ISSUE_J:        operand_a = value_j;
      ISSUE_A:        operand_a = value_a;
      ISSUE_C:        operand_a = value_c;
      ISSUE_ACC_LOW:  operand_a = acc[17:0];
      ISSUE_ACC_HIGH: operand_a = acc[35:18];
      ISSUE_M42_LOW:  operand_a = n42[17:0];
      default:        operand_a = 18'(n42[30:18]);
    endcase

    case (issue_b)
      ISSUE_A: operand_b = value_a;
      ISSUE_C: operand_b = value_c;
      default: operand_b = operand_a;
    endcase
  end

  amc_prune_mult u_mult (
    .clk       (gated_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  // ALU
  logic        [36:0] alu_left;
  logic        [36:0] alu_right;
  logic        [36:0] alu_sum;
  logic        [30:0] den;

  always_comb begin
    case (control.reg_select)
      2'd0:    reg_value = n40;
      2'd1:    reg_value = n42;
      default: reg_value = n63;
    endcase
  end

  always_comb begin
    case (next_div_select)
      2'd0:    next_negative = n40[35];
      2'd1:    next_negative = n42[35];
      default: next_negative = n63[35];
    endcase
  end

  assign den = (div_select == 2'd2) ? n40[30:0] : d4;

  always_comb begin
    case (control.x)
      X_ACC:    alu_left = acc;
      X_DOUBLE: alu_left = {acc[35:0], 1'b0};
      X_REG:    alu_left = 37'(reg_value);
      default:  alu_left = '0;
    endcase

    case (control.y)
      Y_PRODUCT:      alu_right = 37'(product);
      Y_PRODUCT_HIGH: alu_right = 37'(product[35:18]);
      Y_ACC:          alu_right = acc << control.shift;
      Y_DEN:          alu_right = 37'({den, 3'b0});
      default:        alu_right = 37'(reg_value);
    endcase
  end

  assign alu_sum    = alu_left + (alu_right ^ {37{alu_sub}}) + 37'(alu_sub);
  assign alu_result = control.scale ? 37'($signed(alu_sum) >>> 4) : alu_sum;

  // DIVIDER RESULT
  logic        [15:0] quot;
  logic               div_neg;
  logic        [14:0] div_magnitude;
  logic        [15:0] div_result;

  always_ff @(posedge quot_clk) begin
    if (div_count == 5'd0) begin
      div_neg <= reg_value[35];
    end else begin
      quot <= {quot[14:0], !alu_sum[36]};
    end
  end

  assign div_magnitude = quot[15] ? 15'h7fff : quot[14:0];
  assign div_result    = start ? 16'd0 : (div_neg ? 16'(-{1'b0, div_magnitude}) : {1'b0, div_magnitude});

  always_ff @(posedge c40_clk) begin
    job_c40 <= div_result;
  end

  always_ff @(posedge c42_clk) begin
    job_c42 <= div_result;
  end

  always_ff @(posedge c63_clk) begin
    job_c63 <= div_result;
  end

  // TABLE READS
  logic        [1:0]  return_part;
  logic        [1:0]  ref_part;
  logic signed [15:0] ref_value;
  logic signed [15:0] own_value;
  logic               diff_valid;
  logic        [1:0]  diff_part;
  logic               operand_valid;
  logic        [1:0]  operand_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req       <= 1'b0;
      tbl_addr      <= FIRST_ROW;
      return_part   <= '0;
      ref_valid     <= 1'b0;
      ref_part      <= '0;
      diff_valid    <= 1'b0;
      diff_part     <= '0;
      operand_valid <= 1'b0;
      operand_part  <= '0;
      partial_valid <= 1'b0;
      partial_part  <= '0;
      prod_valid    <= 1'b0;
      prod_part     <= '0;
    end else begin
      if (div_write && div_select == 2'd2) begin
        tbl_req  <= 1'b1;
        tbl_addr <= FIRST_ROW;
      end else if (tbl_req && tbl_gnt) begin
        tbl_req  <= (tbl_addr != LAST_ROW);
        tbl_addr <= tbl_addr + 8'd1;
      end

      ref_valid <= tbl_rvalid;
      if (tbl_rvalid) begin
        ref_part    <= return_part;
        return_part <= (return_part == 2'd2) ? 2'd0 : return_part + 2'd1;
      end

      diff_valid    <= ref_valid;
      diff_part     <= ref_part;
      operand_valid <= diff_valid;
      operand_part  <= diff_part;
      partial_valid <= operand_valid;
      partial_part  <= operand_part;
      prod_valid    <= partial_valid;
      prod_part     <= partial_part;
    end
  end

  always_ff @(posedge gated_clk) begin
    ref_value <= tbl_rdata[15:0];
  end

  always_comb begin
    case (ref_part)
      2'd0:    own_value = job_c40;
      2'd1:    own_value = job_c42;
      default: own_value = job_c63;
    endcase
  end

  // Both differences are formed at once, so the magnitude costs a multiplexer and no negation.
  assign distance_diff = 17'(own_value) - 17'(ref_value);
  assign distance_back = 17'(ref_value) - 17'(own_value);
  assign distance_mag  = distance_diff[16] ? distance_back : distance_diff;

  // ORDER SELECTION
  // The distance of order k is complete in acc in the cycle after its third product was added.
  logic [33:0] best_distance;
  logic [2:0]  best_order;
  logic [33:0] second_distance;
  logic [2:0]  second_order;
  logic        below_best;
  logic        below_second;

  assign below_best   = (acc[33:0] < best_distance);
  assign below_second = (acc[33:0] < second_distance);
  assign take_best    = distance_ready && ((select_count == 3'd0) || below_best);
  assign take_second  = distance_ready && (take_best || (select_count == 3'd1) || below_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_ready <= 1'b0;
      select_count   <= '0;
      best_order     <= '0;
    end else begin
      distance_ready <= prod_valid && (prod_part == 2'd2);
      if (state == IDLE) begin
        select_count <= '0;
      end else if (distance_ready) begin
        select_count <= select_count + 3'd1;
      end
      if (start) begin
        best_order <= '0;
      end else if (take_best) begin
        best_order <= select_count;
      end
    end
  end

  always_ff @(posedge best_clk) begin
    best_distance <= start ? 34'd0 : acc[33:0];
  end

  always_ff @(posedge second_clk) begin
    if (take_best) begin
      second_distance <= best_distance;
      second_order    <= best_order;
    end else begin
      second_distance <= acc[33:0];
      second_order    <= select_count;
    end
  end

  // JOB REGISTER
  // The job fields double as working registers, because a block only starts while the job
  // register is empty. The c fields and the best distance are cleared at the start of every block.
  logic [31:0] second_clipped;
  logic [31:0] second_threshold;

  assign second_clipped = (|second_distance[33:32]) ? 32'hffff_ffff : second_distance[31:0];

  always_comb begin
    case (second_order)
      3'd0:    second_threshold = thr_flat[31:0];
      3'd1:    second_threshold = thr_flat[63:32];
      3'd2:    second_threshold = thr_flat[95:64];
      3'd3:    second_threshold = thr_flat[127:96];
      3'd4:    second_threshold = thr_flat[159:128];
      default: second_threshold = thr_flat[191:160];
    endcase
  end

  assign job_order_a = best_order;
  assign job_order_b = job_two ? second_order : 3'd0;
  assign job_dist_a  = (|best_distance[33:32]) ? 32'hffff_ffff : best_distance[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_two   <= 1'b0;
    end else begin
      if (state == FINISH) begin
        job_valid <= 1'b1;
        job_two   <= !job_nosig && (second_clipped <= second_threshold);
      end else if (job_take) begin
        job_valid <= 1'b0;
      end
    end
  end

endmodule
