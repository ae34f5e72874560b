// No-signal test, normalized cumulants and order pruning for one block at a time.
module amc_prune (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sums_valid,
  output logic         sums_take,
  input  logic [34:0]  sum_p,
  input  logic [33:0]  sum_a,
  input  logic [34:0]  sum_b,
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
    DIV_LOAD,
    DIV_CHECK,
    DIV_STEP,
    DIV_WRITE,
    FETCH,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_DIST0,
    OP_DIST1,
    OP_DIST2
  } op_t;

  localparam logic [7:0] FIRST_ROW = 8'd192;
  localparam logic [7:0] LAST_ROW  = 8'd209;

  state_t state;
  logic   start;

  assign prune_req = sums_valid && (state == IDLE) && !job_valid;
  assign start     = prune_req && prune_go;
  assign sums_take = start;

  // CLOCK GATE
  logic gated_clk;

  amc_clock_gate u_cg (
    .clk       (clk),
    .enable    (start || (state != IDLE)),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // CAPTURE
  logic        [23:0] m21;
  logic signed [25:0] c21;
  logic signed [16:0] m20r_scaled;
  logic signed [17:0] m20i_scaled;
  logic               no_signal;
  logic        [4:0]  noise_bin;

  assign m21         = sum_p[34:11];
  assign c21         = $signed({2'b0, m21}) - $signed({5'b0, sums_var, 5'b0});
  assign m20r_scaled = sum_a[33:17];
  assign m20i_scaled = sum_b[34:17];
  assign no_signal   = (c21 <= $signed({9'b0, sums_var, 1'b0})) || (c21 < 26'sd16384);

  always_comb begin
    noise_bin = 5'd0;
    for (int i = 1; i < 16; i++) begin
      if (sums_var[i]) begin
        noise_bin = 5'(2 * i) + {4'd0, sums_var[i-1]};
      end
    end
  end

  logic               block_nosig;
  logic        [7:0]  block_tag;
  logic        [4:0]  block_bin;
  logic        [17:0] value_a;     // M21 >> 6
  logic        [17:0] value_c;     // C21 >> 6
  logic        [16:0] value_r;     // |M20r >> 6|
  logic        [17:0] value_j;     // |M20i >> 6|
  logic signed [30:0] mean_x4;
  logic        [30:0] mean_q4;
  logic        [29:0] mean_q6;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      block_nosig <= no_signal;
      block_tag   <= sums_tag;
      block_bin   <= noise_bin;
      value_a     <= m21[23:6];
      value_c     <= c21[23:6];
      value_r     <= m20r_scaled[16] ? 17'(-m20r_scaled) : 17'(m20r_scaled);
      value_j     <= m20i_scaled[17] ? 18'(-m20i_scaled) : 18'(m20i_scaled);
      mean_x4     <= sum_x4[41:11];
      mean_q4     <= sum_q4[41:11];
      mean_q6     <= sum_q6[40:11];
    end
  end

  // SEQUENCER
  logic [3:0]  step;
  logic [1:0]  div_select;
  logic [3:0]  div_count;
  logic        div_saturate;
  logic [2:0]  select_count;
  logic        distance_ready;
  logic        last_select;

  assign last_select = distance_ready && (select_count == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= '0;
      div_select <= '0;
      div_count  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step       <= '0;
          div_select <= '0;
          if (start) begin
            state <= no_signal ? FINISH : CUMULANT;
          end
        end
        CUMULANT: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= DIV_LOAD;
          end
        end
        DIV_LOAD: begin
          state <= DIV_CHECK;
        end
        DIV_CHECK: begin
          div_count <= '0;
          state     <= div_saturate ? DIV_WRITE : DIV_STEP;
        end
        DIV_STEP: begin
          div_count <= div_count + 4'd1;
          if (div_count == 4'd14) begin
            state <= DIV_WRITE;
          end
        end
        DIV_WRITE: begin
          div_select <= div_select + 2'd1;
          state      <= (div_select == 2'd2) ? FETCH : DIV_LOAD;
        end
        FETCH: begin
          if (last_select) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MULTIPLIER ISSUE
  logic        [52:0] product;
  op_t                issue_op;
  logic        [34:0] issue_a;
  logic        [17:0] issue_b;
  op_t                op_stage;
  op_t                partial_stage;
  op_t                product_stage;
  logic               ref_valid;
  logic        [1:0]  ref_part;
  logic signed [15:0] ref_value;
  logic signed [15:0] block_c40;
  logic signed [15:0] block_c42;
  logic signed [15:0] block_c63;
  logic signed [15:0] own_value;
  logic signed [16:0] distance_diff;
  logic        [15:0] distance_mag;

  always_comb begin
    case (ref_part)
      2'd0:    own_value = block_c40;
      2'd1:    own_value = block_c42;
      default: own_value = block_c63;
    endcase
  end

  assign distance_diff = 17'(own_value) - 17'(ref_value);
  assign distance_mag  = distance_diff[16] ? 16'(-distance_diff) : distance_diff[15:0];

  always_comb begin
    issue_op = OP_NONE;
    issue_a  = '0;
    issue_b  = '0;
    if (state == CUMULANT) begin
      case (step)
        4'd0: begin
          issue_a  = 35'(value_a);
          issue_b  = value_a;
        end
        4'd1: begin
          issue_a  = 35'(value_c);
          issue_b  = value_c;
        end
        4'd2: begin
          issue_a  = 35'(value_r);
          issue_b  = 18'(value_r);
        end
        4'd3: begin
          issue_a  = product[34:0];
          issue_b  = value_a;
        end
        4'd4: begin
          issue_a  = product[34:0];
          issue_b  = value_c;
        end
        4'd5: begin
          issue_a  = 35'(value_j);
          issue_b  = value_j;
        end
        4'd6: begin
          issue_a  = 35'(mean_q4);
          issue_b  = value_a;
        end
        default: begin
        end
      endcase
    end else if (ref_valid) begin
      case (ref_part)
        2'd0:    issue_op = OP_DIST0;
        2'd1:    issue_op = OP_DIST1;
        default: issue_op = OP_DIST2;
      endcase
      issue_a = 35'(distance_mag);
      issue_b = 18'(distance_mag);
    end
  end

  amc_prune_mult u_mult (
    .clk       (gated_clk),
    .operand_a (issue_a),
    .operand_b (issue_b),
    .product   (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_stage      <= OP_NONE;
      partial_stage <= OP_NONE;
      product_stage <= OP_NONE;
    end else begin
      op_stage      <= issue_op;
      partial_stage <= op_stage;
      product_stage <= partial_stage;
    end
  end

  // CUMULANT ARITHMETIC
  // A product issued at step s is in the product register at step s+3. Every update below is a
  // single two-input add, so the multiples 3, 9 and 12 get their own register stage.
  logic signed [34:0] num_40;
  logic signed [34:0] num_42;
  logic signed [34:0] num_63;
  logic        [30:0] den_4;
  logic        [29:0] den_6;
  logic        [32:0] square_r;
  logic signed [35:0] diff_rj;
  logic        [35:0] sum_rj;
  logic signed [31:0] diff_scaled;   // (R*R - J*J) >> 4
  logic        [31:0] sum_scaled;    // (R*R + J*J) >> 4
  logic signed [34:0] diff_triple;
  logic        [33:0] aaa_twelve;
  logic        [33:0] m42a_nine;
  logic        [29:0] aaa_scaled;
  logic        [29:0] m42a_scaled;

  assign diff_rj     = $signed({3'b0, square_r}) - $signed({1'b0, product[34:0]});
  assign sum_rj      = {3'b0, square_r} + {1'b0, product[34:0]};
  assign aaa_scaled  = product[51:22];
  assign m42a_scaled = product[47:18];

  always_ff @(posedge gated_clk) begin
    if (state == CUMULANT) begin
      case (step)
        4'd3: begin
          num_42 <= $signed({4'b0, mean_q4}) - $signed({3'b0, product[34:4], 1'b0});
        end
        4'd4: begin
          den_4 <= product[34:4];
        end
        4'd5: begin
          square_r <= product[32:0];
        end
        4'd6: begin
          aaa_twelve <= {1'b0, aaa_scaled, 3'b0} + {2'b0, aaa_scaled, 2'b0};
        end
        4'd7: begin
          den_6  <= product[51:22];
          num_63 <= $signed({5'b0, mean_q6}) + $signed({1'b0, aaa_twelve});
        end
        4'd8: begin
          diff_scaled <= diff_rj[35:4];
          sum_scaled  <= sum_rj[35:4];
        end
        4'd9: begin
          m42a_nine   <= {4'b0, m42a_scaled} + {1'b0, m42a_scaled, 3'b0};
          diff_triple <= 35'(diff_scaled) + $signed({diff_scaled[31], diff_scaled[31], diff_scaled, 1'b0});
          num_42      <= num_42 - $signed({3'b0, sum_scaled});
        end
        4'd10: begin
          num_40 <= 35'(mean_x4) - diff_triple;
          num_63 <= num_63 - $signed({1'b0, m42a_nine});
        end
        default: begin
        end
      endcase
    end
  end

  // DIVIDER
  // Restoring division of |N| by 8*D for 15 fraction bits, which equals floor(|N|*4096/D)
  // once |N| < 8*D has been checked.
  logic signed [34:0] div_num;
  logic        [33:0] div_den_next;
  logic        [34:0] div_rem;
  logic        [33:0] div_den;
  logic        [14:0] div_quot;
  logic               div_neg;
  logic        [35:0] div_shifted;
  logic        [15:0] div_result;

  always_comb begin
    case (div_select)
      2'd0:    div_num = num_40;
      2'd1:    div_num = num_42;
      default: div_num = num_63;
    endcase
  end

  assign div_den_next = (div_select == 2'd2) ? {1'b0, den_6, 3'b0} : {den_4, 3'b0};
  assign div_saturate = ({1'b0, div_rem} >= {2'b0, div_den});
  assign div_shifted  = {div_rem, 1'b0};
  assign div_result   = div_neg ? 16'(-{1'b0, div_quot}) : {1'b0, div_quot};

  always_ff @(posedge gated_clk) begin
    case (state)
      DIV_LOAD: begin
        div_rem  <= div_num[34] ? 35'(-div_num) : 35'(div_num);
        div_den  <= div_den_next;
        div_neg  <= div_num[34];
        div_quot <= '0;
      end
      DIV_CHECK: begin
        if (div_saturate) begin
          div_quot <= 15'h7fff;
        end
      end
      DIV_STEP: begin
        if (div_shifted >= {2'b0, div_den}) begin
          div_rem  <= 35'(div_shifted - {2'b0, div_den});
          div_quot <= {div_quot[13:0], 1'b1};
        end else begin
          div_rem  <= div_shifted[34:0];
          div_quot <= {div_quot[13:0], 1'b0};
        end
      end
      DIV_WRITE: begin
        case (div_select)
          2'd0:    block_c40 <= div_result;
          2'd1:    block_c42 <= div_result;
          default: block_c63 <= div_result;
        endcase
      end
      default: begin
      end
    endcase
  end

  // TABLE READS
  logic [1:0] return_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req     <= 1'b0;
      tbl_addr    <= FIRST_ROW;
      return_part <= '0;
      ref_valid   <= 1'b0;
      ref_part    <= '0;
    end else begin
      if (state == DIV_WRITE && div_select == 2'd2) begin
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
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tbl_rvalid) begin
      ref_value <= tbl_rdata[15:0];
    end
  end

  // DISTANCES AND ORDER SELECTION
  logic [33:0] distance;
  logic [33:0] best_distance;
  logic [2:0]  best_order;
  logic [33:0] second_distance;
  logic [2:0]  second_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_ready <= 1'b0;
      select_count   <= '0;
    end else begin
      distance_ready <= (product_stage == OP_DIST2);
      if (state == IDLE) begin
        select_count <= '0;
      end else if (distance_ready) begin
        select_count <= select_count + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    case (product_stage)
      OP_DIST0: distance <= 34'(product[31:0]);
      OP_DIST1: distance <= distance + 34'(product[31:0]);
      OP_DIST2: distance <= distance + 34'(product[31:0]);
      default: begin
      end
    endcase

    if (state == CUMULANT) begin
      best_distance   <= '1;
      second_distance <= '1;
    end else if (distance_ready) begin
      if (distance < best_distance) begin
        best_distance   <= distance;
        best_order      <= select_count;
        second_distance <= best_distance;
        second_order    <= best_order;
      end else if (distance < second_distance) begin
        second_distance <= distance;
        second_order    <= select_count;
      end
    end
  end

  // JOB REGISTER
  logic [31:0] best_clipped;
  logic [31:0] second_clipped;
  logic [31:0] second_threshold;
  logic        retain_second;

  assign best_clipped   = (|best_distance[33:32]) ? 32'hffff_ffff : best_distance[31:0];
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

  assign retain_second = (second_clipped <= second_threshold);

  always_ff @(posedge gated_clk) begin
    if (state == FINISH) begin
      job_tag   <= block_tag;
      job_bin   <= block_bin;
      job_nosig <= block_nosig;
      if (block_nosig) begin
        job_two     <= 1'b0;
        job_order_a <= '0;
        job_order_b <= '0;
        job_dist_a  <= '0;
        job_c40     <= '0;
        job_c42     <= '0;
        job_c63     <= '0;
      end else begin
        job_two     <= retain_second;
        job_order_a <= best_order;
        job_order_b <= retain_second ? second_order : 3'd0;
        job_dist_a  <= best_clipped;
        job_c40     <= block_c40;
        job_c42     <= block_c42;
        job_c63     <= block_c63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (state == FINISH) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

endmodule
