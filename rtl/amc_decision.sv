// Result queue and result port for decision and status packets.
module amc_decision (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [7:0]   res_tag,
  input  logic [4:0]   res_bin,
  input  logic         res_nosig,
  input  logic         res_two,
  input  logic [2:0]   res_winner,
  input  logic [2:0]   res_order_a,
  input  logic [2:0]   res_order_b,
  input  logic [31:0]  res_dist_a,
  input  logic [31:0]  res_score_a,
  input  logic [31:0]  res_score_b,
  input  logic [15:0]  res_c40,
  input  logic [15:0]  res_c42,
  input  logic [15:0]  res_c63,
  input  logic         stat_valid,
  output logic         stat_take,
  input  logic [127:0] stat_data,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready
);

  // RESULT QUEUE
  logic [1:0]  entry_valid;
  logic        head;
  logic        tail;
  logic        push;
  logic        pop;
  logic        queue_clk;
  logic [55:0] entry_beat0 [2];   // beat 0 without its zero bits
  logic [63:0] entry_beat1 [2];
  logic [47:0] entry_beat2 [2];

  assign res_ready = !entry_valid[tail];
  assign push      = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
    end else begin
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      for (int i = 0; i < 2; i++) begin
        if (push && tail == 1'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head == 1'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  amc_clock_gate u_cg_queue (
    .clk       (clk),
    .enable    (push),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (tail == 1'(i)) begin
        entry_beat0[i] <= {res_dist_a, res_bin, res_nosig, res_two, res_order_b, res_order_a, res_winner, res_tag};
        entry_beat1[i] <= {res_score_b, res_score_a};
        entry_beat2[i] <= {res_c63, res_c42, res_c40};
      end
    end
  end

  // PACKET SEQUENCER
  typedef enum logic [1:0] {
    BOUNDARY,
    DECISION,
    STATUS
  } packet_t;

  packet_t     packet;
  logic [1:0]  beat;
  logic        advance;
  logic        load;
  logic [63:0] beat_next;
  logic [55:0] head_beat0;
  logic [63:0] head_beat0_word;
  logic        last_next;
  logic        user_next;
  logic        valid_next;

  assign advance = !m_axis_tvalid | m_axis_tready;

  assign head_beat0      = entry_beat0[head];
  assign head_beat0_word = {head_beat0[55:24], 3'd0, head_beat0[23:19], 2'd0, head_beat0[18:17],
                            1'b0, head_beat0[16:14], 1'b0, head_beat0[13:11], 1'b0, head_beat0[10:8],
                            head_beat0[7:0]};

  // The status beat 1 is parked here because the configuration queue moves on at stat_take.
  logic [63:0] status_beat1;

  always_comb begin
    beat_next  = '0;
    last_next  = 1'b0;
    user_next  = 1'b0;
    valid_next = 1'b0;
    load       = 1'b0;
    pop        = 1'b0;
    stat_take  = 1'b0;
    if (advance) begin
      if (packet == DECISION) begin
        valid_next = 1'b1;
        load       = 1'b1;
        if (beat == 2'd1) begin
          beat_next = entry_beat1[head];
        end else begin
          beat_next = {16'd0, entry_beat2[head]};
          last_next = 1'b1;
          pop       = 1'b1;
        end
      end else if (packet == STATUS) begin
        valid_next = 1'b1;
        load       = 1'b1;
        beat_next  = status_beat1;
        last_next  = 1'b1;
        user_next  = 1'b1;
      end else if (entry_valid[head]) begin
        valid_next = 1'b1;
        load       = 1'b1;
        beat_next  = head_beat0_word;
      end else if (stat_valid) begin
        valid_next = 1'b1;
        load       = 1'b1;
        beat_next  = stat_data[63:0];
        user_next  = 1'b1;
        stat_take  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet        <= BOUNDARY;
      beat          <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= valid_next;
      m_axis_tlast  <= last_next;
      m_axis_tuser  <= user_next;
      case (packet)
        DECISION: begin
          beat   <= beat + 2'd1;
          if (beat == 2'd2) begin
            packet <= BOUNDARY;
          end
        end
        STATUS: begin
          packet <= BOUNDARY;
        end
        default: begin
          beat <= 2'd1;
          if (entry_valid[head]) begin
            packet <= DECISION;
          end else if (stat_valid) begin
            packet <= STATUS;
          end
        end
      endcase
    end
  end

  // OUTPUT DATA
  logic data_clk;

  amc_clock_gate u_cg_data (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= beat_next;
    if (stat_take) begin
      status_beat1 <= stat_data[127:64];
    end
  end

endmodule
