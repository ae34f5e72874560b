// Ping-pong block buffer: two banks of four 256 x 48 macros, filled by symbol pairs and read by the scoring lanes.
module amc_buffer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                blk_start,
  input  logic                sym_valid,
  input  logic [11:0]         sym_i,
  input  logic [11:0]         sym_q,
  input  logic                blk_end,
  input  logic                blk_drop,
  output logic                bank_free,

  input  logic                rd_en,
  input  logic [9:0]          rd_word,
  input  logic                rd_pass,
  input  logic                bank_release,
  output logic [LANES-1:0]    lane_valid,
  output logic [LANES*48-1:0] lane_word,
  output logic                lane_pass
);

  // BANK STATE
  logic       filling;      // a block is being written to fill_bank
  logic       fill_bank;
  logic       read_bank;    // oldest full bank
  logic [1:0] full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling   <= 1'b0;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
      full      <= 2'b00;
    end else begin
      if (blk_drop) begin
        filling <= 1'b0;
      end
      if (blk_start) begin
        filling <= 1'b1;
      end
      if (filling && sym_valid && blk_end) begin
        filling         <= 1'b0;
        full[fill_bank] <= 1'b1;
        fill_bank       <= ~fill_bank;
      end
      if (bank_release) begin
        full[read_bank] <= 1'b0;
        read_bank       <= ~read_bank;
      end
    end
  end

  assign bank_free = !filling && !full[fill_bank];

  // WRITE SIDE
  logic [10:0] sym_count;
  logic        hold_load;
  logic        hold_clk;
  logic [23:0] hold;        // even symbol waiting for its partner

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_count <= '0;
    end else if (blk_start) begin
      sym_count <= '0;
    end else if (filling && sym_valid) begin
      sym_count <= sym_count + 11'd1;
    end
  end

  assign hold_load = filling && sym_valid && !sym_count[0];

  amc_clock_gate u_cg_hold (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= {sym_q, sym_i};
  end

  logic        word_write;
  logic [1:0]  write_sram;
  logic [7:0]  write_row;
  logic [47:0] write_data;

  assign word_write = filling && sym_valid && sym_count[0];
  assign write_sram = sym_count[2:1];
  assign write_row  = sym_count[10:3];
  assign write_data = {sym_q, sym_i, hold};

  // READ SIDE
  // Words rd_word + l go to distinct macros because LANES is at most four.
  logic [3:0]       read_hit;
  logic [7:0]       read_row [4];
  logic [LANES-1:0] word_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]  offset;
      logic [10:0] word;
      offset      = 2'(k) - rd_word[1:0];
      word        = {1'b0, rd_word} + {9'd0, offset};
      read_hit[k] = rd_en && (int'(offset) < LANES) && !word[10];
      read_row[k] = word[9:2];
    end
    for (int l = 0; l < LANES; l++) begin
      logic [10:0] word;
      word       = {1'b0, rd_word} + 11'(l);
      word_ok[l] = !word[10];
    end
  end

  // MACROS
  logic [47:0] ping_data [4];
  logic [47:0] pong_data [4];

  for (genvar i = 0; i < 4; i++) begin : ping
    logic write;
    logic read;

    assign write = word_write && (fill_bank == 1'b0) && (write_sram == 2'(i));
    assign read  = read_hit[i] && (read_bank == 1'b0);

    amc_sram_buf u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (write),
      .read      (read),
      .addr      (write ? write_row : read_row[i]),
      .wdata     (write_data),
      .rdata     (ping_data[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : pong
    logic write;
    logic read;

    assign write = word_write && (fill_bank == 1'b1) && (write_sram == 2'(i));
    assign read  = read_hit[i] && (read_bank == 1'b1);

    amc_sram_buf u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (write),
      .read      (read),
      .addr      (write ? write_row : read_row[i]),
      .wdata     (write_data),
      .rdata     (pong_data[i])
    );
  end

  // READ TAG PIPELINE
  // Stage 1 is the macro pin flops, stage 2 the macro read, stage 3 the capture flops.
  logic [2:0]       tag_valid;
  logic [1:0]       tag_offset [3];
  logic [2:0]       tag_bank;
  logic [2:0]       tag_pass;
  logic [LANES-1:0] tag_ok [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank  <= '0;
      tag_pass  <= '0;
      for (int s = 0; s < 3; s++) begin
        tag_offset[s] <= '0;
        tag_ok[s]     <= '0;
      end
    end else begin
      tag_valid     <= {tag_valid[1:0], rd_en};
      tag_bank      <= {tag_bank[1:0], read_bank};
      tag_pass      <= {tag_pass[1:0], rd_pass};
      tag_offset[0] <= rd_word[1:0];
      tag_ok[0]     <= word_ok;
      for (int s = 1; s < 3; s++) begin
        tag_offset[s] <= tag_offset[s-1];
        tag_ok[s]     <= tag_ok[s-1];
      end
    end
  end

  // BANK AND LANE CROSSBAR
  // The capture flops sit at the macros, far from the lanes, so the multiplexer gets a full stage of its own.
  logic                 cross_clk;
  logic [LANES*48-1:0]  cross_word;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] source;
      source = tag_offset[2] + 2'(l);
      cross_word[48*l +: 48] = tag_bank[2] ? pong_data[source] : ping_data[source];
    end
  end

  // lane_word and lane_pass hold until the next slot, because a lane takes the high symbol one cycle after lane_valid.
  amc_clock_gate u_cg_cross (
    .clk       (clk),
    .enable    (tag_valid[2]),
    .test_mode (test_mode),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    lane_word <= cross_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_pass  <= 1'b0;
    end else begin
      lane_valid <= tag_valid[2] ? tag_ok[2] : '0;
      if (tag_valid[2]) begin
        lane_pass <= tag_pass[2];
      end
    end
  end

endmodule
