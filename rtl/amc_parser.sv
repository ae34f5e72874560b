// Splits the input stream into block headers, symbols and configuration packets.
module amc_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_pop,
  input  logic        blk_ready,
  output logic        blk_start,
  output logic [15:0] blk_var,
  output logic [7:0]  blk_tag,
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic        blk_end,
  output logic        blk_drop,
  output logic        cfg_valid,
  output logic [1:0]  cfg_opcode,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_ready,
  output logic        framing_err,
  output logic        cfg_err
);

  localparam logic [10:0] LAST_SYMBOL = 11'd2047;

  typedef enum logic [2:0] {
    IDLE,
    BLOCK,
    BLOCK_DISCARD,
    CFG_DATA,
    CFG_WAIT,
    CFG_DISCARD
  } state_t;

  // HEAD BEAT
  logic        head_user;
  logic        head_last;
  logic [31:0] head_word;
  logic [3:0]  head_opcode;
  logic [7:0]  head_addr;
  logic        command_read;
  logic        command_write;

  assign head_user   = fifo_data[33];
  assign head_last   = fifo_data[32];
  assign head_word   = fifo_data[31:0];
  assign head_opcode = head_word[31:28];
  assign head_addr   = head_word[7:0];

  // A read must end on its command beat and a write must not.
  assign command_read  = (head_opcode == 4'd3) & head_last;
  assign command_write = ((head_opcode == 4'd1) | ((head_opcode == 4'd2) & (head_addr <= 8'd5))) & !head_last;

  // FSM
  state_t      state;
  state_t      state_next;
  logic [10:0] symbol_count;
  logic        pop;
  logic        start_next;
  logic        sym_next;
  logic        end_next;
  logic        drop_next;
  logic        framing_next;
  logic        cfg_err_next;
  logic        cfg_done_next;
  logic        command_next;

  always_comb begin
    state_next    = state;
    pop           = 1'b0;
    start_next    = 1'b0;
    sym_next      = 1'b0;
    end_next      = 1'b0;
    drop_next     = 1'b0;
    framing_next  = 1'b0;
    cfg_err_next  = 1'b0;
    cfg_done_next = 1'b0;
    command_next  = 1'b0;

    case (state)
      IDLE: begin
        if (fifo_valid) begin
          if (head_user) begin
            pop          = 1'b1;
            command_next = 1'b1;
            if (command_read) begin
              cfg_done_next = 1'b1;
              state_next    = CFG_WAIT;
            end else if (command_write) begin
              state_next = CFG_DATA;
            end else begin
              cfg_err_next = 1'b1;
              state_next   = head_last ? IDLE : CFG_DISCARD;
            end
          end else if (head_last) begin
            pop          = 1'b1;
            framing_next = 1'b1;
          end else if (blk_ready) begin
            pop        = 1'b1;
            start_next = 1'b1;
            state_next = BLOCK;
          end
        end
      end

      BLOCK: begin
        if (fifo_valid) begin
          if (head_user) begin
            // Left in the FIFO, so the next cycle takes it as a command beat.
            drop_next    = 1'b1;
            framing_next = 1'b1;
            state_next   = IDLE;
          end else begin
            pop = 1'b1;
            if (symbol_count == LAST_SYMBOL) begin
              if (head_last) begin
                sym_next   = 1'b1;
                end_next   = 1'b1;
                state_next = IDLE;
              end else begin
                drop_next    = 1'b1;
                framing_next = 1'b1;
                state_next   = BLOCK_DISCARD;
              end
            end else if (head_last) begin
              drop_next    = 1'b1;
              framing_next = 1'b1;
              state_next   = IDLE;
            end else begin
              sym_next = 1'b1;
            end
          end
        end
      end

      BLOCK_DISCARD: begin
        if (fifo_valid) begin
          if (head_user) begin
            state_next = IDLE;
          end else begin
            pop        = 1'b1;
            state_next = head_last ? IDLE : BLOCK_DISCARD;
          end
        end
      end

      CFG_DATA: begin
        if (fifo_valid) begin
          pop = 1'b1;
          if (head_user & head_last) begin
            cfg_done_next = 1'b1;
            state_next    = CFG_WAIT;
          end else begin
            cfg_err_next = 1'b1;
            state_next   = head_last ? IDLE : CFG_DISCARD;
          end
        end
      end

      CFG_WAIT: begin
        if (cfg_ready) begin
          state_next = IDLE;
        end
      end

      CFG_DISCARD: begin
        if (fifo_valid) begin
          pop        = 1'b1;
          state_next = head_last ? IDLE : CFG_DISCARD;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign fifo_pop = pop & rst_n;

  // CONTROL REGISTERS
  logic start_q;
  logic sym_q_valid;
  logic end_q;
  logic drop_q;
  logic framing_q;
  logic cfg_err_q;
  logic cfg_q;
  logic in_block;   // block started and not yet ended, as seen downstream

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      symbol_count <= '0;
      start_q      <= 1'b0;
      sym_q_valid  <= 1'b0;
      end_q        <= 1'b0;
      drop_q       <= 1'b0;
      framing_q    <= 1'b0;
      cfg_err_q    <= 1'b0;
      cfg_q        <= 1'b0;
      in_block     <= 1'b0;
    end else begin
      state       <= state_next;
      start_q     <= start_next;
      sym_q_valid <= sym_next;
      end_q       <= end_next;
      drop_q      <= drop_next;
      framing_q   <= framing_next;
      cfg_err_q   <= cfg_err_next;
      in_block    <= (in_block | start_q) & !(end_q | drop_q);

      if (start_next) begin
        symbol_count <= '0;
      end else if (sym_next) begin
        symbol_count <= symbol_count + 11'd1;
      end

      if (cfg_done_next) begin
        cfg_q <= 1'b1;
      end else if (cfg_ready) begin
        cfg_q <= 1'b0;
      end
    end
  end

  // DATA REGISTERS
  logic        gated_clk;
  logic [31:0] word_q;
  logic [1:0]  opcode_q;
  logic [7:0]  addr_q;

  amc_clock_gate u_cg (
    .clk       (clk),
    .enable    (fifo_pop),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word_q <= head_word;
    if (command_next) begin
      opcode_q <= head_opcode[1:0];
      addr_q   <= head_addr;
    end
  end

  // OUTPUTS
  // A block still open when the reset arrives is dropped and counted in the first reset cycle.
  assign blk_start   = start_q & rst_n;
  assign sym_valid   = sym_q_valid & rst_n;
  assign blk_end     = end_q & rst_n;
  assign blk_drop    = rst_n ? drop_q : in_block;
  assign framing_err = rst_n ? framing_q : in_block;
  assign cfg_err     = cfg_err_q & rst_n;
  assign cfg_valid   = cfg_q & rst_n;

  assign blk_var    = word_q[15:0];
  assign blk_tag    = word_q[23:16];
  assign sym_i      = word_q[11:0];
  assign sym_q      = word_q[27:16];
  assign cfg_opcode = opcode_q;
  assign cfg_addr   = addr_q;
  assign cfg_data   = (opcode_q == 2'd3) ? 32'd0 : word_q;

endmodule
