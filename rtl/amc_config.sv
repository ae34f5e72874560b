// Configuration queue, thresholds, table port and status counters.
module amc_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_opcode,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  input  logic         blk_accepted,
  input  logic         framing_err,
  input  logic         cfg_err,
  input  logic         prune_req,
  output logic         prune_go,
  input  logic         tbl_done,
  input  logic         prune_tbl_req,
  input  logic [7:0]   prune_tbl_addr,
  output logic         prune_tbl_gnt,
  output logic         prune_tbl_rvalid,
  input  logic         score_tbl_req,
  input  logic [7:0]   score_tbl_addr,
  output logic         score_tbl_gnt,
  output logic         score_tbl_rvalid,
  output logic [31:0]  tbl_rdata,
  output logic [191:0] thr_flat,
  input  logic         res_push,
  input  logic         res_nosig,
  output logic         stat_valid,
  input  logic         stat_take,
  output logic [127:0] stat_data
);

  localparam logic [1:0] OP_TABLE     = 2'd1;
  localparam logic [1:0] OP_THRESHOLD = 2'd2;
  localparam logic [1:0] OP_STATUS    = 2'd3;

  localparam logic [1:0] SRC_OWN   = 2'd0;
  localparam logic [1:0] SRC_SCORE = 2'd1;
  localparam logic [1:0] SRC_PRUNE = 2'd2;

  // BLOCK SEQUENCE COUNTERS
  // Eight bits are enough because the counts are only compared as differences, and fewer than ten
  // blocks can sit between acceptance and the end of their table reads.
  logic [7:0] accepted_count;
  logic [7:0] prune_count;
  logic [7:0] done_count;
  logic       prune_start;

  assign prune_start = prune_req & prune_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      prune_count    <= '0;
      done_count     <= '0;
    end else begin
      accepted_count <= accepted_count + {7'd0, blk_accepted};
      prune_count    <= prune_count + {7'd0, prune_start};
      done_count     <= done_count + {7'd0, tbl_done};
    end
  end

  // QUEUE
  logic [3:0]  entry_valid;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        push;
  logic        pop;
  logic        queue_clk;
  logic [1:0]  entry_opcode [4];
  logic [7:0]  entry_addr [4];
  logic [31:0] entry_data [4];
  logic [7:0]  entry_seq [4];

  assign cfg_ready = !entry_valid[tail];
  assign push      = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (push && tail == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head == 2'(i)) begin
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
    for (int i = 0; i < 4; i++) begin
      if (tail == 2'(i)) begin
        entry_opcode[i] <= cfg_opcode;
        entry_addr[i]   <= cfg_addr;
        entry_data[i]   <= cfg_data;
        entry_seq[i]    <= accepted_count;
      end
    end
  end

  // PRUNE GATE
  // A write recorded after n accepted blocks must be applied before block n + 1 starts pruning.
  logic [7:0] pruned_since [4];
  logic [3:0] write_blocks;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pruned_since[i] = prune_count - entry_seq[i];
      write_blocks[i] = entry_valid[i] & (entry_opcode[i] != OP_STATUS) & !pruned_since[i][7];
    end
  end

  assign prune_go = !(|write_blocks);

  // HEAD OF QUEUE
  typedef enum logic [1:0] {
    HEAD_IDLE,
    HEAD_READ,
    HEAD_STATUS
  } head_state_t;

  head_state_t head_state;
  logic [1:0]  head_opcode;
  logic [7:0]  head_addr;
  logic [31:0] head_data;
  logic [7:0]  head_wait;
  logic        head_due;
  logic        own_req;
  logic        own_write;
  logic        own_rvalid;
  logic        thr_write;

  assign head_opcode = entry_opcode[head];
  assign head_addr   = entry_addr[head];
  assign head_data   = entry_data[head];
  assign head_wait   = done_count - entry_seq[head];
  assign head_due    = entry_valid[head] & !head_wait[7];

  always_comb begin
    own_req   = 1'b0;
    own_write = 1'b0;
    thr_write = 1'b0;
    pop       = 1'b0;
    case (head_state)
      HEAD_IDLE: begin
        if (entry_valid[head]) begin
          case (head_opcode)
            OP_TABLE: begin
              own_req   = head_due;
              own_write = head_due;
              pop       = head_due;
            end
            OP_THRESHOLD: begin
              thr_write = head_due;
              pop       = head_due;
            end
            default: begin
              own_req = 1'b1;
            end
          endcase
        end
      end
      HEAD_STATUS: begin
        pop = stat_take;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
    end else begin
      case (head_state)
        HEAD_IDLE: begin
          if (own_req && !own_write) begin
            head_state <= HEAD_READ;
          end
        end
        HEAD_READ: begin
          if (own_rvalid) begin
            head_state <= HEAD_STATUS;
          end
        end
        HEAD_STATUS: begin
          if (stat_take) begin
            head_state <= HEAD_IDLE;
          end
        end
        default: begin
          head_state <= HEAD_IDLE;
        end
      endcase
    end
  end

  assign stat_valid = head_state == HEAD_STATUS;

  // TABLE PORT
  // Fixed priority: own accesses, then scoring, then pruning. The queue rules make the result
  // independent of this order.
  logic       any_gnt;
  logic       read_gnt;
  logic [1:0] gnt_source;
  logic [7:0] gnt_addr;

  assign score_tbl_gnt = score_tbl_req & !own_req;
  assign prune_tbl_gnt = prune_tbl_req & !own_req & !score_tbl_req;
  assign any_gnt       = own_req | score_tbl_req | prune_tbl_req;
  assign read_gnt      = any_gnt & !own_write;

  always_comb begin
    if (own_req) begin
      gnt_source = SRC_OWN;
      gnt_addr   = head_addr;
    end else if (score_tbl_req) begin
      gnt_source = SRC_SCORE;
      gnt_addr   = score_tbl_addr;
    end else begin
      gnt_source = SRC_PRUNE;
      gnt_addr   = prune_tbl_addr;
    end
  end

  // Macro inputs come straight from these flops. Address and data have no reset, and the enables
  // are cleared synchronously, so a core reset can never start or corrupt a write.
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic        sram_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= any_gnt;
      sram_wen <= own_write;
      sram_ren <= read_gnt;
    end
  end

  amc_clock_gate u_cg_sram_in (
    .clk       (clk),
    .enable    (any_gnt),
    .test_mode (test_mode),
    .gated_clk (sram_in_clk)
  );

  always_ff @(posedge sram_in_clk) begin
    sram_addr <= gnt_addr;
    sram_din  <= head_data;
  end

  amc_sram_table u_table (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .dout (sram_dout)
  );

  // READ RETURN
  logic       read_issued;
  logic       read_done;
  logic       read_back;
  logic [1:0] issued_source;
  logic [1:0] done_source;
  logic [1:0] back_source;
  logic       capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done   <= 1'b0;
      read_back   <= 1'b0;
    end else begin
      read_issued <= read_gnt;
      read_done   <= read_issued;
      read_back   <= read_done;
    end
    issued_source <= gnt_source;
    done_source   <= issued_source;
    back_source   <= done_source;
  end

  amc_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tbl_rdata <= sram_dout;
  end

  assign own_rvalid       = read_back & (back_source == SRC_OWN);
  assign score_tbl_rvalid = read_back & (back_source == SRC_SCORE);
  assign prune_tbl_rvalid = read_back & (back_source == SRC_PRUNE);

  // THRESHOLDS, COUNTERS AND STATUS ROW
  logic        regs_clk;
  logic        regs_load;
  logic [31:0] thr [6];
  logic [31:0] decision_count;
  logic [15:0] framing_count;
  logic [15:0] cfg_err_count;
  logic [15:0] nosig_count;
  logic [31:0] stat_row;

  // EVENT COUNTERS
  function automatic logic [15:0] event_count(input logic [15:0] count, input logic event_in,
                                              input logic restart);
    if (restart) begin
      return {15'd0, event_in};
    end
    if (&count) begin
      return count;
    end
    return count + {15'd0, event_in};
  endfunction

  // The counters take a pushed decision one cycle late, and the decision counter's upper half takes
  // the lower half's wrap one more cycle later, because the push comes from the scoring control across
  // the die. No status packet starts within three cycles of a push, since the new decision goes first.
  logic push_late;
  logic nosig_late;
  logic low_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_late  <= 1'b0;
      nosig_late <= 1'b0;
      low_wrap   <= 1'b0;
    end else begin
      push_late  <= res_push;
      nosig_late <= res_push & res_nosig;
      low_wrap   <= push_late & (&decision_count[15:0]);
    end
  end

  // The event counters restart on the edge at which a status packet's beat 0 becomes valid, so that
  // edge opens the gate even when nothing else does.
  assign regs_load = !rst_n | thr_write | push_late | low_wrap | framing_err | cfg_err | own_rvalid | stat_take;

  amc_clock_gate u_cg_regs (
    .clk       (clk),
    .enable    (regs_load),
    .test_mode (test_mode),
    .gated_clk (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        thr[k] <= '1;
      end
      decision_count <= '0;
      framing_count  <= '0;
      cfg_err_count  <= '0;
      nosig_count    <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (thr_write && head_addr == 8'(k)) begin
          thr[k] <= head_data;
        end
      end
      decision_count[15:0] <= decision_count[15:0] + {15'd0, push_late};
      if (low_wrap) begin
        decision_count[31:16] <= decision_count[31:16] + 16'd1;
      end
      framing_count  <= event_count(framing_count, framing_err, stat_take);
      cfg_err_count  <= event_count(cfg_err_count, cfg_err, stat_take);
      nosig_count    <= event_count(nosig_count, nosig_late, stat_take);
    end
    if (own_rvalid) begin
      stat_row <= tbl_rdata;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      thr_flat[32*k +: 32] = thr[k];
    end
  end

  // STATUS PACKET
  logic [2:0] queued;
  logic [2:0] behind;

  always_comb begin
    queued = '0;
    for (int i = 0; i < 4; i++) begin
      queued = queued + {2'd0, entry_valid[i]};
    end
  end

  assign behind    = queued - 3'd1;
  assign stat_data = {13'd0, behind, nosig_count, stat_row, cfg_err_count, framing_count, decision_count};

endmodule
