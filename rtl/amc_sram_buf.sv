// One 256 x 48 block buffer macro with its pin flops and read capture flops.
module amc_sram_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  // PIN FLOPS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        capture_q;   // macro was read at the last edge
  logic [7:0]  addr_q;
  logic [47:0] din_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      men_q     <= write | read;
      wen_q     <= write;
      ren_q     <= read;
      capture_q <= men_q & ren_q;
    end
  end

  logic addr_clk;
  logic din_clk;

  amc_clock_gate u_cg_addr (
    .clk       (clk),
    .enable    (write | read),
    .test_mode (test_mode),
    .gated_clk (addr_clk)
  );

  amc_clock_gate u_cg_din (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gated_clk (din_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= addr;
  end

  always_ff @(posedge din_clk) begin
    din_q <= wdata;
  end

  // MACRO
  logic [47:0] dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ CAPTURE
  // Clock-to-output of the macro takes 5.3 ns of the period, so DOUT feeds these flops with no logic in between.
  logic dout_clk;

  amc_clock_gate u_cg_dout (
    .clk       (clk),
    .enable    (capture_q),
    .test_mode (test_mode),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    rdata <= dout;
  end

endmodule
