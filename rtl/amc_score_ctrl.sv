// Scoring control: table fetch, two read passes over the oldest full bank, lane sums and the decision.
module amc_score_ctrl #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                job_valid,
  output logic                job_take,
  input  logic [7:0]          job_tag,
  input  logic [4:0]          job_bin,
  input  logic                job_nosig,
  input  logic                job_two,
  input  logic [2:0]          job_order_a,
  input  logic [2:0]          job_order_b,
  input  logic [31:0]         job_dist_a,
  input  logic [15:0]         job_c40,
  input  logic [15:0]         job_c42,
  input  logic [15:0]         job_c63,

  output logic                tbl_req,
  output logic [7:0]          tbl_addr,
  input  logic                tbl_gnt,
  input  logic                tbl_rvalid,
  input  logic [31:0]         tbl_rdata,
  output logic                tbl_done,

  output logic                rd_en,
  output logic [9:0]          rd_word,
  output logic                rd_pass,
  output logic                bank_release,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*48-1:0] lane_word,
  input  logic                lane_pass,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [7:0]          res_tag,
  output logic [4:0]          res_bin,
  output logic                res_nosig,
  output logic                res_two,
  output logic [2:0]          res_winner,
  output logic [2:0]          res_order_a,
  output logic [2:0]          res_order_b,
  output logic [31:0]         res_dist_a,
  output logic [31:0]         res_score_a,
  output logic [31:0]         res_score_b,
  output logic [15:0]         res_c40,
  output logic [15:0]         res_c42,
  output logic [15:0]         res_c63
);

  // Cycles from rd_en to lane_valid (amc_buffer) and from lane_valid to settled accumulators (amc_lane).
  localparam int READ_LATENCY = 4;
  localparam int LANE_LATENCY = 17;
  localparam int DRAIN_COUNT  = READ_LATENCY + LANE_LATENCY - 1;

  localparam logic [9:0] LAST_SLOT_WORD = 10'(1024 - LANES);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    SUM,
    DECIDE,
    PUSH
  } state_t;

  state_t state;

  assign job_take = (state == IDLE) && job_valid && res_ready;

  // JOB REGISTER
  // A no-signal job keeps only its tag and bin.
  logic job_clk;

  amc_clock_gate u_cg_job (
    .clk       (clk),
    .enable    (job_take),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    res_tag     <= job_tag;
    res_bin     <= job_bin;
    res_nosig   <= job_nosig;
    res_two     <= job_two & !job_nosig;
    res_order_a <= job_nosig ? 3'd0 : job_order_a;
    res_order_b <= job_nosig ? 3'd0 : job_order_b;
    res_dist_a  <= job_nosig ? 32'd0 : job_dist_a;
    res_c40     <= job_nosig ? 16'd0 : job_c40;
    res_c42     <= job_nosig ? 16'd0 : job_c42;
    res_c63     <= job_nosig ? 16'd0 : job_c63;
  end

  // TABLE FETCH
  logic       fetch_second;     // order B row still to be requested
  logic [1:0] rows_back;
  logic       last_row;

  assign last_row = (rows_back == (res_two ? 2'd1 : 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req      <= 1'b0;
      tbl_addr     <= '0;
      fetch_second <= 1'b0;
      rows_back    <= '0;
      tbl_done     <= 1'b0;
    end else begin
      tbl_done <= 1'b0;
      if (job_take) begin
        tbl_req      <= !job_nosig;
        tbl_addr     <= {job_order_a, job_bin};
        fetch_second <= job_two && !job_nosig;
        rows_back    <= '0;
        tbl_done     <= job_nosig;
      end else begin
        if (tbl_req && tbl_gnt) begin
          if (fetch_second) begin
            tbl_addr     <= {res_order_b, res_bin};
            fetch_second <= 1'b0;
          end else begin
            tbl_req <= 1'b0;
          end
        end
        if (tbl_rvalid) begin
          rows_back <= rows_back + 2'd1;
          tbl_done  <= last_row;
        end
      end
    end
  end

  // READ PASSES
  logic       wait_slot;        // second cycle of a slot
  logic [9:0] slot_word;
  logic       slot_pass;
  logic       slot_ready;
  logic       last_slot;
  logic [4:0] drain_count;

  assign slot_ready = slot_pass ? (rows_back == 2'd2) : (rows_back != 2'd0);
  assign last_slot  = (slot_word >= LAST_SLOT_WORD);

  // RESULT
  logic        result_clk;
  logic [35:0] total_a;
  logic [35:0] total_b;
  logic [35:0] lane_sum_a;
  logic [35:0] lane_sum_b;
  logic signed [35:0] acc_a [LANES];
  logic signed [35:0] acc_b [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_slot    <= 1'b0;
      slot_word    <= '0;
      slot_pass    <= 1'b0;
      drain_count  <= '0;
      rd_en        <= 1'b0;
      rd_word      <= '0;
      rd_pass      <= 1'b0;
      res_valid    <= 1'b0;
      bank_release <= 1'b0;
    end else begin
      rd_en        <= 1'b0;
      res_valid    <= 1'b0;
      bank_release <= 1'b0;
      case (state)
        IDLE: begin
          if (job_take) begin
            wait_slot <= 1'b0;
            slot_word <= '0;
            slot_pass <= 1'b0;
            if (job_nosig) begin
              state        <= PUSH;
              res_valid    <= 1'b1;
              bank_release <= 1'b1;
            end else begin
              state <= RUN;
            end
          end
        end

        RUN: begin
          if (wait_slot) begin
            wait_slot <= 1'b0;
          end else if (slot_ready) begin
            rd_en     <= 1'b1;
            rd_word   <= slot_word;
            rd_pass   <= slot_pass;
            wait_slot <= 1'b1;
            slot_word <= slot_word + 10'(LANES);
            if (last_slot) begin
              slot_word <= '0;
              if (!slot_pass && res_two) begin
                slot_pass <= 1'b1;
              end else begin
                state       <= DRAIN;
                drain_count <= 5'(DRAIN_COUNT);
              end
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == '0) begin
            state <= SUM;
          end
        end

        SUM: begin
          state <= DECIDE;
        end

        DECIDE: begin
          state        <= PUSH;
          res_valid    <= 1'b1;
          bank_release <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : lane
    amc_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .param_load  (tbl_rvalid),
      .param_pass  (rows_back[0]),
      .param_order (rows_back[0] ? res_order_b : res_order_a),
      .param_row   (tbl_rdata),
      .clear       (job_take),
      .word_valid  (lane_valid[l]),
      .word        (lane_word[48*l +: 48]),
      .word_pass   (lane_pass),
      .acc_a       (acc_a[l]),
      .acc_b       (acc_b[l])
    );
  end

  // LANE SUMS AND DECISION
  // A 36-bit sum shifted right by four always fits 32 bits, so the score needs no saturation.
  always_comb begin
    lane_sum_a = '0;
    lane_sum_b = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_a = lane_sum_a + acc_a[l];
      lane_sum_b = lane_sum_b + acc_b[l];
    end
  end

  amc_clock_gate u_cg_result (
    .clk       (clk),
    .enable    (job_take || (state == SUM) || (state == DECIDE)),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == IDLE) begin
      total_a     <= '0;
      total_b     <= '0;
      res_score_a <= '0;
      res_score_b <= '0;
      res_winner  <= '0;
    end else if (state == SUM) begin
      total_a <= lane_sum_a;
      total_b <= res_two ? lane_sum_b : 36'd0;
    end else if (state == DECIDE) begin
      res_score_a <= total_a[35:4];
      res_score_b <= total_b[35:4];
      if (!res_two) begin
        res_winner <= res_order_a;
      end else if ($signed(total_b) > $signed(total_a)) begin
        res_winner <= res_order_b;
      end else if ($signed(total_a) > $signed(total_b)) begin
        res_winner <= res_order_a;
      end else begin
        res_winner <= (res_order_a < res_order_b) ? res_order_a : res_order_b;
      end
    end
  end

endmodule
